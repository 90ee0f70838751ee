#!/bin/sh
# Propagation and egress unit test at LANES = 2 and 1
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${WORK_DIR:-${TMPDIR:-/tmp}/propagate_unit}
seed=${SEED:-1}

mkdir -p "$work"
echo "writing vectors to $work/vectors"
python3 "$here/reference.py" propagate "$work/vectors" --seed "$seed"

sources="$root/rtl/eng_propagate.v $root/rtl/eng_propagate_order.v $root/rtl/eng_propagate_filter.v
    $root/rtl/eng_egress.v $root/rtl/cell_clock_gate.v $root/rtl/mem_sp_256x64.v
    $root/rtl/mem_sp_256x128.v $root/rtl/mem_tp_64x64.v $root/sim/macros/ICGx1_ASAP7_75t_R.v
    $root/sim/macros/fakeram_256x64.v $root/sim/macros/fakeram_256x128.v
    $root/sim/macros/fakeregfile_64x64.v"

status=0
for lanes in 2 1; do
    echo "building the testbench at LANES = $lanes"
    verilator --binary --timing -j 4 --unroll-count 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        -GLANES=$lanes --top-module propagate_tb -Mdir "$work/obj_$lanes" \
        "$here/propagate_tb.sv" $sources > "$work/build_$lanes.log" 2>&1 \
        || { echo "build failed, see $work/build_$lanes.log"; exit 1; }
    "$work/obj_$lanes/Vpropagate_tb" +vectors="$work/vectors" +seed="$seed" | tee "$work/run_$lanes.log"
    grep -q ' 0 failed' "$work/run_$lanes.log" || status=1
done
exit $status
