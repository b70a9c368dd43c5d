# pricing samples prc_ready 360 ps earlier than its budget allows, which no layout can meet
set_output_delay {*}[at_mean_arrival clk] -max 1010 [get_ports prc_ready]
