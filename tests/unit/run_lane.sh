#!/bin/sh
# Lane unit test at LANES = 2 and 1
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${WORK_DIR:-${TMPDIR:-/tmp}/lane_unit}
seed=${SEED:-1}

mkdir -p "$work"
echo "writing vectors to $work/vectors"
python3 "$here/reference.py" lane "$work/vectors" --seed "$seed"

status=0
for lanes in 2 1; do
    echo "building the testbench at LANES = $lanes"
    verilator --binary --timing -j 4 --unroll-count 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style \
        -GLANES=$lanes --top-module lane_tb -Mdir "$work/obj_$lanes" \
        "$here/lane_tb.sv" "$root/rtl/eng_lane.v" "$root/rtl/cell_clock_gate.v" \
        "$root/sim/macros/ICGx1_ASAP7_75t_R.v" > "$work/build_$lanes.log" 2>&1 \
        || { echo "build failed, see $work/build_$lanes.log"; exit 1; }
    "$work/obj_$lanes/Vlane_tb" +vectors="$work/vectors" +seed="$seed" | tee "$work/run_$lanes.log"
    grep -q ' 0 failed' "$work/run_$lanes.log" || status=1
done
exit $status
