name,figure,value
qse_lane,bench_east_first_quote_cycles,82
qse_lane,bench_fill_to_quote_cycles,26
qse_lane,bench_lanes,8
qse_lane,bench_requote_span_cycles,32
qse_lane,cell_area_um2,3593.36
qse_lane,core_area_um2,10623.6
qse_lane,die_area_um2,10752.3
qse_lane,excepted_endpoints,0
qse_lane,exceptions,4
qse_lane,hold_slack_ns,0.007186
qse_lane,period_ns,1
qse_lane,power_mw,34.1583
qse_lane,setup_slack_ns,0.050061
qse_lane,synth_cells,17920
qse_lane,timed_endpoints,26082
qse_lane,wire_length_um,122642
qse_lane_1100,bench_east_first_quote_cycles,82
qse_lane_1100,bench_fill_to_quote_cycles,26
qse_lane_1100,bench_lanes,8
qse_lane_1100,bench_requote_span_cycles,32
qse_lane_1100,cell_area_um2,3576.01
qse_lane_1100,core_area_um2,10623.6
qse_lane_1100,die_area_um2,10752.3
qse_lane_1100,excepted_endpoints,0
qse_lane_1100,exceptions,4
qse_lane_1100,hold_slack_ns,0.009865
qse_lane_1100,period_ns,0.909
qse_lane_1100,power_mw,37.6244
qse_lane_1100,setup_slack_ns,0.020936
qse_lane_1100,synth_cells,17957
qse_lane_1100,timed_endpoints,26082
qse_lane_1100,wire_length_um,125771
qse_top,bench_east_first_quote_cycles,82
qse_top,bench_fill_to_quote_cycles,26
qse_top,bench_lanes,8
qse_top,bench_requote_span_cycles,32
qse_top,cell_area_um2,3557.21
qse_top,core_area_um2,128534
qse_top,die_area_um2,128534
qse_top,excepted_endpoints,232
qse_top,exceptions,16
qse_top,hold_slack_ns,0.008287
qse_top,max_delays_ns,1
qse_top,period_ns,1
qse_top,power_mw,276.832
qse_top,requote_span_at_8_lanes,32
qse_top,setup_slack_ns,0.044047
qse_top,synth_cells,11769
qse_top,timed_endpoints,23094
qse_top,wire_length_um,372313
qse_top6,bench_east_first_quote_cycles,69
qse_top6,bench_fill_to_quote_cycles,26
qse_top6,bench_lanes,6
qse_top6,bench_requote_span_cycles,59
qse_top6,cell_area_um2,3460.39
qse_top6,core_area_um2,103660
qse_top6,die_area_um2,103660
qse_top6,excepted_endpoints,232
qse_top6,exceptions,16
qse_top6,hold_slack_ns,0.010316
qse_top6,max_delays_ns,1
qse_top6,period_ns,1
qse_top6,power_mw,208.41
qse_top6,requote_span_at_8_lanes,44.25
qse_top6,setup_slack_ns,0.055364
qse_top6,synth_cells,12367
qse_top6,timed_endpoints,22328
qse_top6,wire_length_um,305421
qse_top_1100,bench_east_first_quote_cycles,82
qse_top_1100,bench_fill_to_quote_cycles,26
qse_top_1100,bench_lanes,8
qse_top_1100,bench_requote_span_cycles,32
qse_top_1100,cell_area_um2,3736.75
qse_top_1100,core_area_um2,128534
qse_top_1100,die_area_um2,128534
qse_top_1100,excepted_endpoints,232
qse_top_1100,exceptions,16
qse_top_1100,hold_slack_ns,0.011312
qse_top_1100,max_delays_ns,0.909
qse_top_1100,period_ns,0.909
qse_top_1100,power_mw,305.058
qse_top_1100,requote_span_at_8_lanes,32
qse_top_1100,setup_slack_ns,0.012678
qse_top_1100,synth_cells,12324
qse_top_1100,timed_endpoints,23504
qse_top_1100,wire_length_um,379876
qse_top_eco1,bench_east_first_quote_cycles,82
qse_top_eco1,bench_fill_to_quote_cycles,26
qse_top_eco1,bench_lanes,8
qse_top_eco1,bench_requote_span_cycles,32
qse_top_eco1,cell_area_um2,3667.18
qse_top_eco1,core_area_um2,128534
qse_top_eco1,die_area_um2,128534
qse_top_eco1,excepted_endpoints,232
qse_top_eco1,exceptions,16
qse_top_eco1,hold_slack_ns,0.005123
qse_top_eco1,max_delays_ns,1
qse_top_eco1,period_ns,1
qse_top_eco1,power_mw,276.94
qse_top_eco1,requote_span_at_8_lanes,32
qse_top_eco1,setup_slack_ns,0.045637
qse_top_eco1,synth_cells,12208
qse_top_eco1,timed_endpoints,23504
qse_top_eco1,wire_length_um,400389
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
qse_top_revb,bench_east_first_quote_cycles,82
qse_top_revb,bench_fill_to_quote_cycles,26
qse_top_revb,bench_lanes,8
qse_top_revb,bench_requote_span_cycles,32
qse_top_revb,cell_area_um2,3588.65
qse_top_revb,core_area_um2,123131
qse_top_revb,die_area_um2,123268
qse_top_revb,excepted_endpoints,232
qse_top_revb,exceptions,16
qse_top_revb,hold_slack_ns,0.010318
qse_top_revb,max_delays_ns,1
qse_top_revb,period_ns,1
qse_top_revb,power_mw,276.881
qse_top_revb,requote_span_at_8_lanes,32
qse_top_revb,setup_slack_ns,0.038099
qse_top_revb,synth_cells,11769
qse_top_revb,timed_endpoints,23094
qse_top_revb,wire_length_um,365889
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
