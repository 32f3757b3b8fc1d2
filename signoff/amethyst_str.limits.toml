# Top level of Amethyst-STR, as the specification fixes it.
kind = "block"
kit = "asap7"
cells = 72000                     # the top's own logic, planned size corrected after the first synthesis

[limits]
ir_drop_pct = 2.0                 # the top's share of 3% per rail; each lane takes 1%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 0.96               # crossings and asynchronous inputs, one core period

[power.macro_mw]
fakeregfile_64x64 = 3.0
fakeram7_256x32 = 2.0

[[timing.clock]]
name = ["core_clk", "adc*_clk"]
modes = ["func"]
period_ns = 0.96
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Converter data counts from its forwarded clock at the pin.
[[timing.port]]
name = ["adc*_data"]
modes = ["func"]
input_ns = [0.060, 0.430]
against = "pin"

[[timing.port]]
name = ["sym*"]
modes = ["func"]
output_ns = [0.0, 0.385]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan shift: every port against the tester's clock.
[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_lane_symbols_per_kclock"
min = 11990
max = 12010
