name,figure,value
qse_lane,bench_east_first_quote_cycles,82
qse_lane,bench_fill_to_quote_cycles,26
qse_lane,bench_lanes,8
qse_lane,bench_requote_span_cycles,32
qse_lane,cell_area_um2,3535.78
qse_lane,core_area_um2,10623.6
qse_lane,die_area_um2,10752.3
qse_lane,excepted_endpoints,0
qse_lane,exceptions,4
qse_lane,hold_slack_ns,0.011432
qse_lane,period_ns,1
qse_lane,power_mw,34.119
qse_lane,setup_slack_ns,0.068428
qse_lane,synth_cells,18098
qse_lane,timed_endpoints,26082
qse_lane,wire_length_um,119375
qse_lane_1100,bench_east_first_quote_cycles,82
qse_lane_1100,bench_fill_to_quote_cycles,26
qse_lane_1100,bench_lanes,8
qse_lane_1100,bench_requote_span_cycles,32
qse_lane_1100,cell_area_um2,3565.01
qse_lane_1100,core_area_um2,10623.6
qse_lane_1100,die_area_um2,10752.3
qse_lane_1100,excepted_endpoints,0
qse_lane_1100,exceptions,4
qse_lane_1100,hold_slack_ns,0.010405
qse_lane_1100,period_ns,0.909
qse_lane_1100,power_mw,37.6691
qse_lane_1100,setup_slack_ns,0.025181
qse_lane_1100,synth_cells,17959
qse_lane_1100,timed_endpoints,26082
qse_lane_1100,wire_length_um,126531
qse_top,bench_east_first_quote_cycles,82
qse_top,bench_fill_to_quote_cycles,26
qse_top,bench_lanes,8
qse_top,bench_requote_span_cycles,32
qse_top,cell_area_um2,3554.97
qse_top,core_area_um2,128534
qse_top,die_area_um2,128534
qse_top,excepted_endpoints,232
qse_top,exceptions,16
qse_top,hold_slack_ns,0.008459
qse_top,max_delays_ns,1
qse_top,period_ns,1
qse_top,power_mw,276.427
qse_top,requote_span_at_8_lanes,32
qse_top,setup_slack_ns,0.041945
qse_top,synth_cells,11722
qse_top,timed_endpoints,23094
qse_top,wire_length_um,367415
qse_top6,bench_east_first_quote_cycles,69
qse_top6,bench_fill_to_quote_cycles,26
qse_top6,bench_lanes,6
qse_top6,bench_requote_span_cycles,59
qse_top6,cell_area_um2,3442.82
qse_top6,core_area_um2,103660
qse_top6,die_area_um2,103660
qse_top6,excepted_endpoints,232
qse_top6,exceptions,16
qse_top6,hold_slack_ns,0.012322
qse_top6,max_delays_ns,1
qse_top6,period_ns,1
qse_top6,power_mw,208.156
qse_top6,requote_span_at_8_lanes,44.25
qse_top6,setup_slack_ns,0.026579
qse_top6,synth_cells,11744
qse_top6,timed_endpoints,22328
qse_top6,wire_length_um,301115
qse_top_1100,bench_east_first_quote_cycles,82
qse_top_1100,bench_fill_to_quote_cycles,26
qse_top_1100,bench_lanes,8
qse_top_1100,bench_requote_span_cycles,32
qse_top_1100,cell_area_um2,3719.53
qse_top_1100,core_area_um2,128534
qse_top_1100,die_area_um2,128534
qse_top_1100,excepted_endpoints,232
qse_top_1100,exceptions,16
qse_top_1100,hold_slack_ns,0.007271
qse_top_1100,max_delays_ns,0.909
qse_top_1100,period_ns,0.909
qse_top_1100,power_mw,305.41
qse_top_1100,requote_span_at_8_lanes,32
qse_top_1100,setup_slack_ns,0.008566
qse_top_1100,synth_cells,12337
qse_top_1100,timed_endpoints,23504
qse_top_1100,wire_length_um,378989
qse_top_eco1,bench_east_first_quote_cycles,82
qse_top_eco1,bench_fill_to_quote_cycles,26
qse_top_eco1,bench_lanes,8
qse_top_eco1,bench_requote_span_cycles,32
qse_top_eco1,cell_area_um2,3667.31
qse_top_eco1,core_area_um2,128534
qse_top_eco1,die_area_um2,128534
qse_top_eco1,excepted_endpoints,232
qse_top_eco1,exceptions,16
qse_top_eco1,hold_slack_ns,0.003218
qse_top_eco1,max_delays_ns,1
qse_top_eco1,period_ns,1
qse_top_eco1,power_mw,276.545
qse_top_eco1,requote_span_at_8_lanes,32
qse_top_eco1,setup_slack_ns,0.029606
qse_top_eco1,synth_cells,12304
qse_top_eco1,timed_endpoints,23504
qse_top_eco1,wire_length_um,396641
qse_top_eco2,bench_east_first_quote_cycles,82
qse_top_eco2,bench_fill_to_quote_cycles,26
qse_top_eco2,bench_lanes,8
qse_top_eco2,bench_requote_span_cycles,32
qse_top_eco2,cell_area_um2,3772.27
qse_top_eco2,core_area_um2,128534
qse_top_eco2,die_area_um2,128534
qse_top_eco2,excepted_endpoints,232
qse_top_eco2,exceptions,16
qse_top_eco2,hold_slack_ns,0.012102
qse_top_eco2,max_delays_ns,1
qse_top_eco2,period_ns,1
qse_top_eco2,power_mw,276.711
qse_top_eco2,requote_span_at_8_lanes,32
qse_top_eco2,setup_slack_ns,0.008681
qse_top_eco2,synth_cells,12232
qse_top_eco2,timed_endpoints,23572
qse_top_eco2,wire_length_um,384898
qse_top_revb,bench_east_first_quote_cycles,82
qse_top_revb,bench_fill_to_quote_cycles,26
qse_top_revb,bench_lanes,8
qse_top_revb,bench_requote_span_cycles,32
qse_top_revb,cell_area_um2,3603.69
qse_top_revb,core_area_um2,123131
qse_top_revb,die_area_um2,123268
qse_top_revb,excepted_endpoints,232
qse_top_revb,exceptions,16
qse_top_revb,hold_slack_ns,0.005192
qse_top_revb,max_delays_ns,1
qse_top_revb,period_ns,1
qse_top_revb,power_mw,276.495
qse_top_revb,requote_span_at_8_lanes,32
qse_top_revb,setup_slack_ns,0.048541
qse_top_revb,synth_cells,11722
qse_top_revb,timed_endpoints,23094
qse_top_revb,wire_length_um,363702
qse_top_revb_eco1,bench_east_first_quote_cycles,82
qse_top_revb_eco1,bench_fill_to_quote_cycles,26
qse_top_revb_eco1,bench_lanes,8
qse_top_revb_eco1,bench_requote_span_cycles,32
qse_top_revb_eco1,cell_area_um2,3717.19
qse_top_revb_eco1,core_area_um2,123131
qse_top_revb_eco1,die_area_um2,123268
qse_top_revb_eco1,excepted_endpoints,232
qse_top_revb_eco1,exceptions,16
qse_top_revb_eco1,hold_slack_ns,0.001421
qse_top_revb_eco1,max_delays_ns,1
qse_top_revb_eco1,period_ns,1
qse_top_revb_eco1,power_mw,276.615
qse_top_revb_eco1,requote_span_at_8_lanes,32
qse_top_revb_eco1,setup_slack_ns,0.04125
qse_top_revb_eco1,synth_cells,12304
qse_top_revb_eco1,timed_endpoints,23504
qse_top_revb_eco1,wire_length_um,393327
qse_top_spares,bench_east_first_quote_cycles,82
qse_top_spares,bench_fill_to_quote_cycles,26
qse_top_spares,bench_lanes,8
qse_top_spares,bench_requote_span_cycles,32
qse_top_spares,cell_area_um2,3772.27
qse_top_spares,core_area_um2,128534
qse_top_spares,die_area_um2,128534
qse_top_spares,excepted_endpoints,232
qse_top_spares,exceptions,16
qse_top_spares,hold_slack_ns,0.012102
qse_top_spares,max_delays_ns,1
qse_top_spares,period_ns,1
qse_top_spares,power_mw,276.696
qse_top_spares,requote_span_at_8_lanes,32
qse_top_spares,setup_slack_ns,0.04055
qse_top_spares,synth_cells,12304
qse_top_spares,timed_endpoints,23568
qse_top_spares,wire_length_um,381952
