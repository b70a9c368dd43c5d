# the core clock 40 ps late at its pin, which takes the west port registers past their 150 ps
set_clock_latency -source 40 [get_clocks clk]
