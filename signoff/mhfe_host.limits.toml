kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.7

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

[power.macro_mw]
fakeram_256x128 = 2.5
fakeregfile_128x64 = 1.5
fakeregfile_64x64 = 1.0

# Outline fixed at RTL freeze: 126.360 x 125.550 um, from 53% utilization
[[goal]]
figure = "die_area_um2"
min = 15860.0
max = 15865.0
