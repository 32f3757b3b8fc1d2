# Lane partition of Amethyst-STR, as the specification fixes it.
kind = "block"
kit = "asap7"
cells = 48000                     # the planned size, corrected after the first synthesis

[limits]
ir_drop_pct = 1.0                 # the lane's share of 3% per rail; the top takes 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.96               # crossings and asynchronous inputs, one core period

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

# The outline that 58% utilization at 1 : 1.5 gives at RTL freeze (88.1 x 131.2 um).
[[goal]]
figure = "die_area_um2"
max = 11600
