# Muhabura-DPE top level, B0
include = ["signoff/dpe_top.limits.toml", "signoff/dpe_top.bumps.toml"]
design = "designs/dpe_top.json"

# The constraint audit of the flat shift mode at SS runs over an hour on one thread
patience = 3

[vars]
layout = "build/dpe_top_b0"
engine = "build/dpe_engine_b0"

# Hardened engine after its own ECO, placed six times
[[macro]]
name = "dpe_engine"
lef = "$engine/dpe_engine.lef"
gds = "$engine/dpe_engine.gds"
lib = { slow = "$engine/dpe_engine_slow.lib", typical = "$engine/dpe_engine_typical.lib", fast = "$engine/dpe_engine_fast.lib" }

# Memories inside the engine, with the project's models in place of the kit's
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
reason = "the scan chains are stitched in the layout after the first global placement, and the top's own flip-flops follow the last engine of each chain, so only the scan ports change"

# Build outputs
[files]
synth = "build/dpe_top/synth.v"
def = "$layout/final.def"
gds = "$layout/dpe_top.gds"

# ECO on the routed A0 top
# Only sizes and buffers may change, with the ports, pins, outline and clock
# tree as in A0.
[frozen]
start = "build/dpe_top/final.def"
keep = ["ports", "pins", "outline", "clock_tree", "logic"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dpe_top_b0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpe_top_b0.shift.sdc"]

# B0 hold uncertainty
# The B0 slew limit of 110 ps is set in both SDCs, since the locked limits
# file already sets the 160 ps one under [timing].
[[timing.clock]]
name = ["core_clk", "axil_clk", "axil_clk_out", "noc_clk"]
modes = ["func"]
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = ["core_clk", "axil_clk_out", "noc_clk"]
modes = ["shift"]
uncertainty_ns = [0.010, 0.022]

# Scan ports in functional use, held to the stream budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Register clocked ahead on purpose
[[timing.offset]]
name = ["u_clk_rst.divider_q*"]
reason = "the axil_clk divider register is clocked about 330 ps ahead of the core_clk registers at SS, so that the axil_clk tree below it reaches the register-clock flops together with them; its only port path is scan_en to its scan enable in the shift mode, which runs at 200 MHz"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axil_rst_n", "noc_rst_n"]
modes = ["func"]
reason = "each reset input is released through a two-stage synchronizer on the clock of its domain, axil_rst_n on core_clk, from which axil_clk is divided"

# Scan inputs into the first engine of each chain
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_engine0.scan_in"]
modes = ["func"]
reason = "the scan inputs feed the first engine of each chain directly; scan_en is 0 in the functional mode, so every flip-flop behind them takes its functional input and no data crosses, and the shift mode times them as core_clk inputs"

# Outputs that hold one value by the specification
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface states"

# Address bits that select a byte within a register
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the registers are 32 bits wide at 4-byte offsets, so the two low address bits select nothing and byte lanes come from s_axil_wstrb"
