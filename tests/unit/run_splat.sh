#!/usr/bin/env bash
# Splat unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
lanes=${LANES:-2}
seed=${SEED:-1}
build=${BUILD_DIR:-$root/build/unit/splat_l$lanes}

# Collect the sources
sources=("$root"/rtl/eng_splat.v "$root"/rtl/eng_merge.v "$root"/rtl/eng_tile_store.v
         "$root"/rtl/mem_sp_256x64.v "$root"/rtl/mem_sp_64x28.v "$root"/rtl/cell_clock_gate.v
         "$root"/sim/macros/fakeram_256x64.v "$root"/sim/macros/fakeram7_64x28.v
         "$root"/sim/macros/ICGx1_ASAP7_75t_R.v)

# Build the bench
echo "building splat unit test (LANES=$lanes) in $build"
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module splat_tb -Mdir "$build" -GLANES="$lanes" \
    "$root"/tests/unit/splat_tb.sv "${sources[@]}" > "$build/build.log" 2>&1 || {
    tail -n 40 "$build/build.log"
    echo "FAIL build"
    exit 1
}

# Run it
echo "running with seed $seed"
"$build"/Vsplat_tb +seed="$seed" | tee "$build/run.log"
grep -q "^[0-9]* passed, 0 failed" "$build/run.log"
