# every cell of one lane 30% slower at both edges, which takes its registers' clock past the others'
set_timing_derate -early -cell_delay 1.3 [get_cells g_lane_3__u_lane/*]
set_timing_derate -late -cell_delay 1.3 [get_cells g_lane_3__u_lane/*]
