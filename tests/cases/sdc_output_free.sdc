# the ring outputs left without a delay
unset_output_delay -clock clk [get_ports rn_out*]
