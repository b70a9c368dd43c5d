# ECO 1's netlist change on its own: the core clock, and inputs from registers nearby
# synthesized for 500 ps, so that the counts keep their margin on the wires and the skew of the layout
create_clock -name clk -period 500 [get_ports clk]
set_input_delay 100 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 200 -clock clk [all_outputs]
