# ECO 2's netlist change on its own: the core clock, and inputs from registers nearby
# Synthesized for 300 ps, since every level of spare gates costs some 100 to 150 ps at the slow corner on the
# wires between clusters, against the 40 to 50 ps that synthesis sees without them.
create_clock -name clk -period 300 [get_ports clk]
set_input_delay 100 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 50 -clock clk [all_outputs]

# take and gw_valid's old D come from gw_ready, which reaches the merge 450 ps into the cycle, and the new take
# drives the output gate's enable across the merge
set_input_delay 180 -clock clk [get_ports {take gw_valid_next_base}]
set_load 10 [get_ports take_next]
