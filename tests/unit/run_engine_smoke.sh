#!/usr/bin/env bash
# Engine smoke test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
lanes=${LANES:-2}
build=${BUILD_DIR:-$root/build/unit/engine_smoke_l$lanes}

# Collect the engine sources
sources=("$root"/rtl/eng_*.v "$root"/rtl/mem_*.v "$root"/rtl/cell_*.v "$root"/rtl/dpe_engine.v "$root"/sim/macros/*.v)

# Build the bench
echo "building engine smoke test (LANES=$lanes) in $build"
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module engine_smoke_tb -Mdir "$build" \
    -GLANES="$lanes" \
    "$root"/tests/unit/engine_smoke_tb.sv "${sources[@]}" > "$build/build.log" 2>&1 || {
    tail -n 40 "$build/build.log"
    echo "FAIL build"
    exit 1
}

# Run it
echo "running"
"$build"/Vengine_smoke_tb | tee "$build/run.log"
grep -q "^6 passed, 0 failed" "$build/run.log"
