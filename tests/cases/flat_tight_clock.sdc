# 300 ps more setup uncertainty on the core clock than the constraints give, which no register path can meet
set_clock_uncertainty -setup 330 [get_clocks clk]
