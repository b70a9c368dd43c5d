# the 1,100 MHz speed grade of the top, revision A with ECO 1: the core clock 0.909 ns; the west and east budgets
# keep their shares of the core period (65% and 45%), the ring's 2.0 ns and the scan shift's 10 ns stay as they are
kind = "block"
kit = "asap7"
cells = 24000

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "prc_valid"
modes = ["func"]
input_ns = [0.0, 0.591]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "prc_data*"
modes = ["func"]
input_ns = [0.0, 0.591]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "prc_ready"
modes = ["func"]
output_ns = [0.0, 0.591]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "gw_ready"
modes = ["func"]
input_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "gw_valid"
modes = ["func"]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "gw_data*"
modes = ["func"]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[limits]
ir_drop_pct = 1.8

# a lane holds ceil(256 / lanes) strikes of a 256-strike class: 32 x 8 / 8 = 32, 37 x 7 / 8 = 32.375, 43 x 6 / 8 = 32.25
[[goal]]
figure = "requote_span_at_8_lanes"
value = "bench_requote_span_cycles * bench_lanes / 8.0"
max = 32.4

[[goal]]
figure = "bench_fill_to_quote_cycles"
max = 28
