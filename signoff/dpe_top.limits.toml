# Muhabura-DPE top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 1.6

[timing]
max_slew_ns = 0.160

[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.022]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407

# AXI4-Lite clock, core_clk divided by two, and its forwarded copy
[[timing.clock]]
name = ["axil_clk", "axil_clk_out"]
modes = ["func"]
period_ns = 1.4815

[[timing.clock]]
name = "noc_clk"
modes = ["func"]
period_ns = 0.9091

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0

# Streams on core_clk
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# AXI4-Lite and its interrupt, timed against the forwarded clock
[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.740]
output_ns = [0.0, 0.740]

# NoC link on noc_clk
[[timing.port]]
name = ["noc_in_*", "noc_out_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Tester side of scan shift at 200 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[power]
corner = "SS"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "tile_lane_cycles"
value = "bench_tile_cycles * bench_lanes"
max = 13200

# Outline at RTL freeze: two rows of three engines and the spine (906.71 x 352.08 um)
[[goal]]
figure = "die_area_um2"
max = 319240
