# ECO 2's netlist change on its own: the core clock, and inputs from registers nearby
# Synthesized for 300 ps, since every level of spare gates costs some 100 to 150 ps at the slow corner on the
# wires between clusters, against the 40 to 50 ps that synthesis sees without them.
create_clock -name clk -period 300 [get_ports clk]
set_input_delay 100 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 50 -clock clk [all_outputs]

# take comes from gw_ready, which reaches the merge 450 ps into the cycle
set_input_delay 180 -clock clk [get_ports {take take_far}]
set_load 10 [get_ports out_enable]
