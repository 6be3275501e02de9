#!/usr/bin/env bash
# Synthesized and placed cell counts and workload throughput of the block at each pixel FIFO
# depth, for setting PIXEL_FIFO_DEPTH. Each depth runs from a copy of the RTL with only the
# parameter's default changed, to the filled and routed block, in build/sizing/DEPTH. Cells are
# counted after the clock tree and its repair, and routed, taps and fill aside.
# usage: scripts/fifo_depth_sizes.sh DEPTH...
set -euo pipefail

root=$(pwd)
top=build/sizing
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models=$(ls rtl/models/*.sv)
threads=${THREADS:-4}
status=0

for depth in "$@"; do
    work=$top/$depth
    mkdir -p $work/rtl/models
    copies=""
    for file in $rtl_files; do
        cp $file $work/rtl/
        copies="$copies $work/rtl/$(basename $file)"
    done
    cp $models $work/rtl/models/
    sed -i -E "s/(parameter int PIXEL_FIFO_DEPTH = )[0-9]+/\1$depth/" $work/rtl/sulafat_comp.sv
    grep -q "PIXEL_FIFO_DEPTH = $depth\$" $work/rtl/sulafat_comp.sv || { echo "depth $depth: parameter not set"; exit 1; }

    # layout to the routed block
    if ! make --no-print-directory SYNTH_DIR=$work/synth FLOW_DIR=$work/flow RTL_FILES="$copies" THREADS=$threads \
            $work/flow/finish.odb > $work/flow.log 2>&1; then
        echo "depth $depth: layout failed, see $work/flow.log"; status=1; continue
    fi
    synth_cells=$(sed -n 's/.*FLOW-040\] \([0-9]*\) cells.*/\1/p' $work/synth/synth.log)
    cts_cells=$(python3 scripts/cell_mix.py $work/flow/cts.def | sed -n 's/^LVT \([0-9]*\), SLVT \([0-9]*\).*/\1 \2/p' | awk '{print $1 + $2}')
    routed_cells=$(python3 scripts/cell_mix.py $work/flow/finish.def | sed -n 's/^LVT \([0-9]*\), SLVT \([0-9]*\).*/\1 \2/p' | awk '{print $1 + $2}')
    setup=$(awk '{print $NF}' $work/flow/reports/finish_wns.txt)
    hold=$(awk '{print $NF}' $work/flow/reports/finish_hold.txt)

    # workload run of the bench on the same copy
    mkdir -p $work/bench
    bench_rtl="$copies $work/rtl/models/*.sv tb/cells/ICGx1_ASAP7_75t_L.sv"
    # The throughput does not depend on the compiler's optimization, which takes the bench's large
    # file from minutes to most of an hour.
    if ! make --no-print-directory -f tb/bench.mk BENCH_DIR=$root/$work/bench BENCH_RTL="$bench_rtl" \
            BENCH_FLAGS="--binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $threads -CFLAGS -O0" \
            $root/$work/bench/main/sulafat_comp_tb > $work/bench.log 2>&1; then
        echo "depth $depth: bench build failed, see $work/bench.log"; status=1; continue
    fi
    $work/bench/main/sulafat_comp_tb +test=workload +period_ns=0.941 > $work/workload.log 2>&1 || true
    grep -q "^BENCH PASS" $work/workload.log || { echo "depth $depth: workload run failed"; status=1; }
    pixels=$(awk '/^FIGURE pixels_per_cycle/ {print $3}' $work/workload.log)

    for figure in "$synth_cells" "$cts_cells" "$routed_cells" "$setup" "$hold" "$pixels"; do
        [ -n "$figure" ] || { echo "depth $depth: a figure is missing"; status=1; }
    done
    printf 'depth %s: synthesized %s, after the clock tree %s, routed %s, setup %s ps, hold %s ps, %s pixels per cycle\n' \
        "$depth" "$synth_cells" "$cts_cells" "$routed_cells" "$setup" "$hold" "$pixels"
done
exit $status
