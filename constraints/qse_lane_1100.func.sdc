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
# Each budget lies between the top's side of the path, as the grade's top measures it (make lane-budgets-1100),
# and the cycle less the setup uncertainty and the lane's own side, near the middle where the two leave room.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 650 [get_ports {upd_* cls_*}]
set_input_delay {*}$outside -max 600 [get_ports {rst_n lane_id*}]
set_input_delay {*}$outside -max 300 [get_ports qt_ready]
set spine_inputs [get_ports {rst_n lane_id* upd_* cls_* qt_ready}]
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 715 [get_ports exp_*]
set_output_delay {*}$outside -max 600 [get_ports {qt_valid qt_first qt_urgent qt_index* qt_class* qt_bid* qt_ask*}]
set_output_delay {*}$outside -max 700 [get_ports mon_*]
set_output_delay {*}$outside -max 625 [get_ports lane_rdy]
set spine_outputs [get_ports {exp_* qt_valid qt_first qt_urgent qt_index* qt_class* qt_bid* qt_ask* mon_* lane_rdy}]
set_output_delay {*}$outside -min 0 $spine_outputs

# lane ring
# rn_out of one lane feeds rn_in of the next, at most a lane pitch or the spine away. The receiving lane decodes
# the control bits before its register, so its side is the longer one, and the output budget holds that side and
# the wire between the two lanes' pins.
set_input_delay {*}$outside -max 475 [get_ports rn_in*]
set_input_delay {*}$outside -min 0 [get_ports rn_in*]
set_output_delay {*}$outside -max 625 [get_ports rn_out*]
set_output_delay {*}$outside -min 0 [get_ports rn_out*]

# test ports
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 364 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 364 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
