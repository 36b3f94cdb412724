#!/bin/bash
# -----------------------------------------------------------------------------
# run_bench.sh    runs the testbench and judges each run
# -----------------------------------------------------------------------------
# Arguments: program, log folder, clk period in ns, parallel runs, cpu limit
# in seconds (0 for none), runs file, and optionally the names to run.

set -u
. "$(dirname "$0")/verdict.sh" || exit 1
program=$1 logs=$2 period=$3 jobs=$4 limit=$5 runs=$6
shift 6
mkdir -p "$logs"

selected=$(grep -v '^#' "$runs" | awk 'NF')
if [ $# -gt 0 ]; then
    selected=$(echo "$selected" | awk -v names=" $* " 'index(names, " " $1 " ")')
fi
if [ -z "$selected" ]; then
    echo "no run selected"
    exit 1
fi

# Each run starts from the project's root, with the period last, as in sign-off.
echo "$selected" | xargs -P "$jobs" -L 1 bash -c \
    'name=$0; /usr/bin/time -f "%U %S" -o "'"$logs"'/run.$name.time" \
         "'"$program"'" "$@" +period_ns='"$period"' > "'"$logs"'/run.$name.log" 2>&1;
     echo $? > "'"$logs"'/run.$name.rc"'

failed=0
total=0
printf '%-10s %8s %9s  %s\n' run "cpu s" cycles verdict
while read -r name _; do
    log=$logs/run.$name.log
    result=$(bench_verdict "$log" "$(cat "$logs/run.$name.rc" 2>/dev/null)") \
        || failed=$((failed + 1))
    cpu=$(awk 'NF == 2 {print $1 + $2}' "$logs/run.$name.time")
    cycles=$(sed -nE 's/^FIGURE cycles ([0-9]+).*/\1/p' "$log" | tail -1)
    printf '%-10s %8s %9s  %s\n' "$name" "${cpu:--}" "${cycles:--}" "$result"
    grep -h '^FIGURE entries_per_kcycle' "$log" | sed 's/^/           /'
    total=$(echo "$total + ${cpu:-0}" | bc)
done <<< "$selected"

echo "total cpu $total s"
if [ "$limit" != 0 ] && [ "$(echo "$total > $limit" | bc)" = 1 ]; then
    echo "the runs take more than $limit s together"
    failed=$((failed + 1))
fi
[ $failed -eq 0 ] || { echo "$failed failed"; exit 1; }
