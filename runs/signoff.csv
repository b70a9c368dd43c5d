name,figure,value
qse_lane,bench_east_first_quote_cycles,116
qse_lane,bench_fill_to_quote_cycles,26
qse_lane,bench_lanes,8
qse_lane,bench_requote_span_cycles,32
qse_lane,cell_area_um2,3874.24
qse_lane,core_area_um2,10623.6
qse_lane,die_area_um2,10752.3
qse_lane,excepted_endpoints,0
qse_lane,exceptions,4
qse_lane,hold_slack_ns,0.007992
qse_lane,period_ns,1
qse_lane,power_mw,34.2492
qse_lane,setup_slack_ns,0.053746
qse_lane,synth_cells,17350
qse_lane,timed_endpoints,26082
qse_lane,wire_length_um,128089
qse_top,bench_east_first_quote_cycles,25
qse_top,bench_fill_to_quote_cycles,31
qse_top,bench_lanes,8
qse_top,bench_requote_cycles,44
qse_top,cell_area_um2,3790.97
qse_top,core_area_um2,124838
qse_top,die_area_um2,124838
qse_top,excepted_endpoints,232
qse_top,exceptions,16
qse_top,hold_slack_ns,0.009177
qse_top,max_delays_ns,1
qse_top,period_ns,1
qse_top,requote_cycles_at_8_lanes,44
qse_top,setup_slack_ns,0.051702
qse_top,synth_cells,11601
qse_top,timed_endpoints,23022
qse_top,wire_length_um,334249
