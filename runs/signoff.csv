name,figure,value
qse_lane,bench_east_first_quote_cycles,116
qse_lane,bench_fill_to_quote_cycles,26
qse_lane,bench_lanes,8
qse_lane,bench_requote_span_cycles,32
qse_lane,cell_area_um2,3531.64
qse_lane,core_area_um2,10623.6
qse_lane,die_area_um2,10752.3
qse_lane,excepted_endpoints,0
qse_lane,exceptions,4
qse_lane,hold_slack_ns,0.010609
qse_lane,period_ns,1
qse_lane,power_mw,34.1485
qse_lane,setup_slack_ns,0.053289
qse_lane,synth_cells,18229
qse_lane,timed_endpoints,26082
qse_lane,wire_length_um,123040
qse_lane_1100,bench_east_first_quote_cycles,116
qse_lane_1100,bench_fill_to_quote_cycles,26
qse_lane_1100,bench_lanes,8
qse_lane_1100,bench_requote_span_cycles,32
qse_lane_1100,cell_area_um2,3661.65
qse_lane_1100,core_area_um2,10623.6
qse_lane_1100,die_area_um2,10752.3
qse_lane_1100,excepted_endpoints,0
qse_lane_1100,exceptions,4
qse_lane_1100,hold_slack_ns,0.010329
qse_lane_1100,period_ns,0.909
qse_lane_1100,power_mw,37.556
qse_lane_1100,setup_slack_ns,0.029574
qse_lane_1100,synth_cells,18968
qse_lane_1100,timed_endpoints,26082
qse_lane_1100,wire_length_um,130569
qse_top,bench_east_first_quote_cycles,116
qse_top,bench_fill_to_quote_cycles,26
qse_top,bench_lanes,8
qse_top,bench_requote_span_cycles,32
qse_top,cell_area_um2,3573.32
qse_top,core_area_um2,128534
qse_top,die_area_um2,128534
qse_top,excepted_endpoints,232
qse_top,exceptions,16
qse_top,hold_slack_ns,0.008274
qse_top,max_delays_ns,1
qse_top,period_ns,1
qse_top,power_mw,276.644
qse_top,requote_span_at_8_lanes,32
qse_top,setup_slack_ns,0.04719
qse_top,synth_cells,11759
qse_top,timed_endpoints,23090
qse_top,wire_length_um,377181
qse_top6,bench_east_first_quote_cycles,87
qse_top6,bench_fill_to_quote_cycles,26
qse_top6,bench_lanes,6
qse_top6,bench_requote_span_cycles,43
qse_top6,cell_area_um2,3420.28
qse_top6,core_area_um2,103660
qse_top6,die_area_um2,103660
qse_top6,excepted_endpoints,232
qse_top6,exceptions,16
qse_top6,hold_slack_ns,0.012646
qse_top6,max_delays_ns,1
qse_top6,period_ns,1
qse_top6,power_mw,208.313
qse_top6,requote_span_at_8_lanes,32.25
qse_top6,setup_slack_ns,0.039257
qse_top6,synth_cells,11807
qse_top6,timed_endpoints,22324
qse_top6,wire_length_um,294534
qse_top_1100,bench_east_first_quote_cycles,116
qse_top_1100,bench_fill_to_quote_cycles,26
qse_top_1100,bench_lanes,8
qse_top_1100,bench_requote_span_cycles,32
qse_top_1100,cell_area_um2,3688.43
qse_top_1100,core_area_um2,128534
qse_top_1100,die_area_um2,128534
qse_top_1100,excepted_endpoints,232
qse_top_1100,exceptions,16
qse_top_1100,hold_slack_ns,0.001799
qse_top_1100,max_delays_ns,0.909
qse_top_1100,period_ns,0.909
qse_top_1100,power_mw,304.449
qse_top_1100,requote_span_at_8_lanes,32
qse_top_1100,setup_slack_ns,0.021072
qse_top_1100,synth_cells,12176
qse_top_1100,timed_endpoints,23500
qse_top_1100,wire_length_um,378372
qse_top_eco1,bench_east_first_quote_cycles,116
qse_top_eco1,bench_fill_to_quote_cycles,26
qse_top_eco1,bench_lanes,8
qse_top_eco1,bench_requote_span_cycles,32
qse_top_eco1,cell_area_um2,3682.35
qse_top_eco1,core_area_um2,128534
qse_top_eco1,die_area_um2,128534
qse_top_eco1,excepted_endpoints,232
qse_top_eco1,exceptions,16
qse_top_eco1,hold_slack_ns,0.006049
qse_top_eco1,max_delays_ns,1
qse_top_eco1,period_ns,1
qse_top_eco1,power_mw,276.754
qse_top_eco1,requote_span_at_8_lanes,32
qse_top_eco1,setup_slack_ns,0.049847
qse_top_eco1,synth_cells,12642
qse_top_eco1,timed_endpoints,23500
qse_top_eco1,wire_length_um,401333
qse_top_eco2,bench_east_first_quote_cycles,116
qse_top_eco2,bench_fill_to_quote_cycles,26
qse_top_eco2,bench_lanes,8
qse_top_eco2,bench_requote_span_cycles,32
qse_top_eco2,cell_area_um2,3805.03
qse_top_eco2,core_area_um2,128534
qse_top_eco2,die_area_um2,128534
qse_top_eco2,excepted_endpoints,232
qse_top_eco2,exceptions,16
qse_top_eco2,hold_slack_ns,0.011334
qse_top_eco2,max_delays_ns,1
qse_top_eco2,period_ns,1
qse_top_eco2,power_mw,277.036
qse_top_eco2,requote_span_at_8_lanes,32
qse_top_eco2,setup_slack_ns,0.03597
qse_top_eco2,synth_cells,12277
qse_top_eco2,timed_endpoints,23568
qse_top_eco2,wire_length_um,395475
qse_top_revb,bench_east_first_quote_cycles,116
qse_top_revb,bench_fill_to_quote_cycles,26
qse_top_revb,bench_lanes,8
qse_top_revb,bench_requote_span_cycles,32
qse_top_revb,cell_area_um2,3630.92
qse_top_revb,core_area_um2,123131
qse_top_revb,die_area_um2,123268
qse_top_revb,excepted_endpoints,232
qse_top_revb,exceptions,16
qse_top_revb,hold_slack_ns,0.012557
qse_top_revb,max_delays_ns,1
qse_top_revb,period_ns,1
qse_top_revb,power_mw,276.716
qse_top_revb,requote_span_at_8_lanes,32
qse_top_revb,setup_slack_ns,0.024987
qse_top_revb,synth_cells,11759
qse_top_revb,timed_endpoints,23090
qse_top_revb,wire_length_um,367821
qse_top_revb_eco1,bench_east_first_quote_cycles,116
qse_top_revb_eco1,bench_fill_to_quote_cycles,26
qse_top_revb_eco1,bench_lanes,8
qse_top_revb_eco1,bench_requote_span_cycles,32
qse_top_revb_eco1,cell_area_um2,3738.71
qse_top_revb_eco1,core_area_um2,123131
qse_top_revb_eco1,die_area_um2,123268
qse_top_revb_eco1,excepted_endpoints,232
qse_top_revb_eco1,exceptions,16
qse_top_revb_eco1,hold_slack_ns,0.011958
qse_top_revb_eco1,max_delays_ns,1
qse_top_revb_eco1,period_ns,1
qse_top_revb_eco1,power_mw,276.826
qse_top_revb_eco1,requote_span_at_8_lanes,32
qse_top_revb_eco1,setup_slack_ns,0.028725
qse_top_revb_eco1,synth_cells,12642
qse_top_revb_eco1,timed_endpoints,23500
qse_top_revb_eco1,wire_length_um,391914
qse_top_spares,bench_east_first_quote_cycles,116
qse_top_spares,bench_fill_to_quote_cycles,26
qse_top_spares,bench_lanes,8
qse_top_spares,bench_requote_span_cycles,32
qse_top_spares,cell_area_um2,3805.03
qse_top_spares,core_area_um2,128534
qse_top_spares,die_area_um2,128534
qse_top_spares,excepted_endpoints,232
qse_top_spares,exceptions,16
qse_top_spares,hold_slack_ns,0.011352
qse_top_spares,max_delays_ns,1
qse_top_spares,period_ns,1
qse_top_spares,power_mw,277.017
qse_top_spares,requote_span_at_8_lanes,32
qse_top_spares,setup_slack_ns,0.036785
qse_top_spares,synth_cells,12642
qse_top_spares,timed_endpoints,23564
qse_top_spares,wire_length_um,392297
