# Muhabura-DPE engine partition, B0
include = "signoff/dpe_engine.limits.toml"
design = "designs/dpe_engine.json"

# Memories, with the project's models in place of the kit's
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout after the first global placement"

# Build outputs
[vars]
layout = "build/dpe_engine_b0"

[files]
synth = "build/dpe_engine/synth.v"
def = "$layout/final.def"
gds = "$layout/dpe_engine.gds"

# ECO on the routed A0 engine
# Only sizes and buffers may change, with the ports, pins, outline and clock
# tree as in A0.
[frozen]
start = "build/dpe_engine/final.def"
keep = ["ports", "pins", "outline", "clock_tree", "logic"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dpe_engine_b0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpe_engine_b0.shift.sdc"]

# B0 hold uncertainty
# The B0 slew limit of 110 ps is set in both SDCs, since the locked limits
# file already sets the 160 ps one under [timing].
[[timing.clock]]
name = "core_clk"
uncertainty_ns = [0.010, 0.022]

# Port budgets
# Every engine port is registered inside, and the spine holds a link register
# next to each pin, so the spine side of a hop gets 450 ps of the cycle.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Ports that the engine keeps but does not read
[[allow]]
what = "unread_input"
names = ["dist_last", "scan_mode"]
reason = "a packet's length follows from its header, so the engine needs no last flag; the engine has no synchronizer, divider or reset bypass for scan_mode to select, and both ports stay so that the engine's pins match the link and the top's test controls"
