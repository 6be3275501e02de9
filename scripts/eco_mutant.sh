#!/bin/sh
# One hand-made mutant of the ECO's new logic against the patched bench.
#
# Usage: eco_mutant.sh NAME FILE FROM TO SOURCE_DIR WORK_DIR
#
# Copies the patched sources (SOURCE_DIR, as make eco_source writes them) to WORK_DIR/NAME, replaces
# the one line of rtl/FILE that equals FROM (leading blanks aside) with TO at the same indent, builds
# the bench as tb/bench.mk does and runs every line of the copy's tb/runs.txt; as there, a run fails
# unless its last line is BENCH PASS. It prints "mutant NAME: caught" when a run fails and
# "mutant NAME: survives" when all pass, and exits 0 for caught, 1 for a survivor and 2 when the
# mutant can't be made, the bench can't be built or there is no run.
set -u
name=$1 file=$2 from=$3 to=$4 source_dir=$5 work_dir=$6
dir=$work_dir/$name
rm -rf "$dir"
mkdir -p "$dir"
cp -r "$source_dir/rtl" "$source_dir/tb" "$dir/" || { echo "mutant $name: cannot copy $source_dir"; exit 2; }
target=$dir/rtl/$file
count=$(awk -v from="$from" '{ line = $0; sub(/^[ \t]+/, "", line); if (line == from) n++ } END { print n + 0 }' "$target")
if [ "$count" -ne 1 ]; then
    echo "mutant $name: '$from' stands $count times in rtl/$file, not once"
    exit 2
fi
awk -v from="$from" -v to="$to" '{
    line = $0; sub(/^[ \t]+/, "", line)
    if (line == from) { match($0, /^[ \t]*/); print substr($0, 1, RLENGTH) to } else print
}' "$target" > "$target.new" && mv "$target.new" "$target"
diff "$source_dir/rtl/$file" "$target" > "$dir/mutant.diff"
[ -s "$dir/mutant.diff" ] || { echo "mutant $name: rtl/$file unchanged"; exit 2; }

rtl="$(ls "$dir"/rtl/*.sv | grep -v '/sulafat_comp.sv$') $dir/rtl/sulafat_comp.sv rtl/models/fakeram7_256x256.sv rtl/models/fakeram_256x128.sv"
cells="$dir/tb/cells/ICGx1_ASAP7_75t_L.sv $dir/tb/cells/TIEHIx1_ASAP7_75t_L.sv $dir/tb/cells/TIELOx1_ASAP7_75t_L.sv"
bench=""
for part in sulafat_tb_pkg clock_reset ring_agent row_source upstream_source downstream_sink chain_checker sulafat_comp_tb; do
    bench="$bench $dir/tb/$part.sv"
done
# shellcheck disable=SC2086
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "${BENCH_JOBS:-4}" \
    --top-module sulafat_comp_tb -Mdir "$dir/obj" -o sulafat_comp_tb $rtl $cells $bench > "$dir/build.log" 2>&1 || {
    tail -20 "$dir/build.log"; echo "mutant $name: the bench does not build"; exit 2; }

mkdir -p "$dir/logs"
runs=0 failed=0
while read -r args; do
    [ -z "$args" ] && continue
    runs=$((runs + 1))
    log=$dir/logs/run$runs.log
    # shellcheck disable=SC2086
    "$dir/obj/sulafat_comp_tb" $args +period_ns=0.941 > "$log" 2>&1
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "  $args: pass"
    else
        # as in tb/bench.mk, a run that does not end in BENCH PASS fails
        echo "  $args: FAIL (last line: $(echo "$last" | cut -c1-100))"
        failed=$((failed + 1))
    fi
done < "$dir/tb/runs.txt"
[ "$runs" -gt 0 ] || { echo "mutant $name: no runs in tb/runs.txt"; exit 2; }
if [ "$failed" -gt 0 ]; then
    echo "mutant $name: caught ($failed of $runs runs fail)"
    exit 0
fi
echo "mutant $name: survives ($runs of $runs runs pass)"
exit 1
