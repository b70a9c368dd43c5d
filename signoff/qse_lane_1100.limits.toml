# the 1,100 MHz speed grade of the lane: the same function, outline and layers as the 1,000 MHz lane;
# the core clock 0.909 ns, crossings bound at one core period, each memory 2.2 mW (2 mW at 1 GHz, in proportion)
kind = "block"
kit = "asap7"
cells = 44000

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[limits]
ir_drop_pct = 1.2

[power.macro_mw]
fakeram_256x64 = 2.2
fakeregfile_128x64 = 2.2
fakeram7_64x256 = 2.2
fakeram7_64x28 = 2.2

[[goal]]
figure = "die_area_um2"
min = 10740
max = 10765
