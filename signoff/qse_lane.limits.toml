kind = "block"
kit = "asap7"
cells = 44000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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
fakeram_256x64 = 2.0
fakeregfile_128x64 = 2.0
fakeram7_64x256 = 2.0
fakeram7_64x28 = 2.0

[[goal]]
figure = "die_area_um2"
min = 10740
max = 10765
