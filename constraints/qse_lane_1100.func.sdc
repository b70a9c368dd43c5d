source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so they take twice the derate of the cells
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# scan shift and test mode are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# spine interface
# Each lane pin is driven by, or read by, a spine register placed beside the lane's pin edge. The farthest such
# register is half a lane width along the spine and half the spine across (60 + 20 um). At the slow corner its
# clock-to-output (about 50 ps), 80 um of M4/M5 with one repeater (about 90 ps) and 30 ps of skew between the
# spine and lane trees come to 170 ps, or less with a setup time of 25 ps in place of the clock-to-output on
# outputs. The spine gets 250 ps on both sides, and the lane registers every such pin at its boundary.
set outside [at_mean_arrival clk]
set spine_inputs [get_ports {rst_n lane_id* upd_* cls_* qt_ready}]
set_input_delay {*}$outside -max 250 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set spine_outputs [get_ports {exp_* qt_valid qt_first qt_urgent qt_index* qt_class* qt_bid* qt_ask* mon_* lane_rdy}]
set_output_delay {*}$outside -max 250 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# lane ring
# rn_out of one lane feeds rn_in of the next, at most a lane pitch or the spine away, with registers at both
# ends, so the cycle is split evenly between the two lanes and the wire between them.
set_input_delay {*}$outside -max 454 [get_ports rn_in*]
set_input_delay {*}$outside -min 0 [get_ports rn_in*]
set_output_delay {*}$outside -max 454 [get_ports rn_out*]
set_output_delay {*}$outside -min 0 [get_ports rn_out*]

# test ports
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 364 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 364 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
