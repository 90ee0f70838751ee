# Muhabura-DPE engine partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 94000

[limits]
ir_drop_pct = 0.4

[timing]
max_slew_ns = 0.160

[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.022]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeram7_64x28 = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "tile_lane_cycles"
value = "bench_tile_cycles * bench_lanes"
max = 13200

# Outline at RTL freeze: 62% utilization, 2:1 (294.84 x 147.42 um)
[[goal]]
figure = "die_area_um2"
max = 43466
