#!/usr/bin/env bash
# Top smoke test in Verilator
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
work="${WORK:-$root/build/unit/top_smoke}"
mkdir -p "$work"

# The engine is replaced by a stand-in, so that the top's own units are
# tested without the engine's memories.
sources=(
    "$here/engine_standin.sv"
    "$root/rtl/dpe_top.v"
    "$root/rtl/dpe_clk_rst.v"
    "$root/rtl/dpe_regs.v"
    "$root/rtl/dpe_setup.v"
    "$root/rtl/dpe_setup_multiplier.v"
    "$root/rtl/dpe_distributor.v"
    "$root/rtl/dpe_collector.v"
    "$root/rtl/dpe_link_stage.v"
    "$root/rtl/dpe_noc_link.v"
    "$root/rtl/dpe_noc_stage.v"
    "$root/rtl/cell_clock_buffer.v"
    "$root/rtl/cell_clock_mux.v"
    "$root/rtl/cell_test_mux.v"
    "$root/rtl/cell_clock_gate.v"
    "$root/rtl/cell_sync2.v"
    "$root/sim/cells/BUFx4_ASAP7_75t_R.v"
    "$root/sim/cells/INVx2_ASAP7_75t_R.v"
    "$root/sim/cells/AO22x2_ASAP7_75t_R.v"
    "$root/sim/macros/ICGx1_ASAP7_75t_R.v"
    "$here/top_smoke_tb.sv"
)

echo "top smoke: building in $work"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module top_smoke_tb --Mdir "$work/obj" -o top_smoke "${sources[@]}" > "$work/build.log" 2>&1 \
    || { tail -n 40 "$work/build.log"; exit 1; }

echo "top smoke: running"
"$work/obj/top_smoke" +verilator+seed+${SEED:-1} +verilator+rand+reset+2 | tee "$work/run.log"
grep -q " 0 failed" "$work/run.log"
