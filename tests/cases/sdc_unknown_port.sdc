# an output delay on a port that the lane lacks
set_output_delay 400 -clock clk [get_ports lane_ready]
