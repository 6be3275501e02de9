#!/bin/sh
set -u

work=$1
shift
mkdir -p "$work"
list=$work/sources.f
printf '%s\n' "$@" "$(dirname "$0")/reset_tb.sv" > "$list"

failed=0
for order in both core_first ring_first; do
    log=$work/$order.log
    $SIMULATE -f "$list" --top reset_tb "+order=$order" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "^RESET X PASS $order" "$log"; then
        echo "reset $order: pass, $(grep -m1 '^pixels out' "$log")"
    else
        echo "reset $order: FAIL (exit $status, log $log)"
        grep -m8 -E 'ERROR|FATAL|unknown|not low|RESET X FAIL' "$log" | grep -v '^ *Time:' | sed 's/^/  /'
        failed=1
    fi
done
exit $failed
