#!/bin/bash
# -----------------------------------------------------------------------------
# run_random.sh    testbench runs from random start states
# -----------------------------------------------------------------------------
# Arguments: program, log folder, clk period in ns, parallel runs, seconds a
# run, number of start seeds, stimulus (fixed or paired), runs file, and the
# names of the runs.

set -u
. "$(dirname "$0")/verdict.sh" || exit 1
program=$1 logs=$2 period=$3 jobs=$4 limit=$5 seeds=$6 stimulus=$7 runs=$8
shift 8
mkdir -p "$logs"

case $stimulus in
    fixed | paired) ;;
    *) echo "stimulus is fixed or paired, not $stimulus"; exit 1 ;;
esac

# Plusargs of each run
table=$logs/runs.txt
: > "$table"
failed=0
total=0
printf '%-10s %5s %7s  %s\n' run seed "wall s" verdict
for name in "$@"; do
    plusargs=$(grep -v '^#' "$runs" | awk -v name="$name" '$1 == name {$1 = ""; print; exit}')
    if [ -z "$plusargs" ]; then
        printf '%-10s %5s %7s  %s\n' "$name" - - "FAIL (no run of that name in $runs)"
        failed=$((failed + 1))
        total=$((total + 1))
        continue
    fi
    # A start seed already in the runs file is replaced by the one of the sweep.
    # Paired runs also take the start seed as the bench's own seed, so that
    # the stimulus changes with the start state.
    plusargs=$(echo "$plusargs" | tr ' ' '\n' | grep -v '^+verilator+' | xargs)
    if [ "$stimulus" = paired ]; then
        plusargs=$(echo "$plusargs" | tr ' ' '\n' | grep -v '^+seed=' | xargs)
    fi
    for seed in $(seq 1 "$seeds"); do
        bench_seed=""
        [ "$stimulus" = paired ] && bench_seed=" +seed=$seed"
        echo "$name $seed $plusargs$bench_seed +verilator+rand+reset+2 +verilator+seed+$seed" \
            >> "$table"
    done
done

# Each run starts from the project's root, with the period last, as in sign-off.
for name_seed in $(awk '{print $1 "." $2}' "$table"); do
    rm -f "$logs/run.$name_seed".{log,rc,time,cmd}
done
if [ -s "$table" ]; then
    xargs -P "$jobs" -L 1 bash -c \
        'base="'"$logs"'/run.$0.$1"; shift;
         echo "'"$program"'" "$@" +period_ns='"$period"' > "$base.cmd";
         start=$(date +%s.%N);
         timeout -k 10 '"$limit"' "'"$program"'" "$@" +period_ns='"$period"' \
             > "$base.log" 2>&1 < /dev/null;
         echo $? > "$base.rc";
         echo "$(date +%s.%N) - $start" | bc > "$base.time"' < "$table"
fi

while read -r name seed _; do
    base=$logs/run.$name.$seed
    result=$(bench_verdict "$base.log" "$(cat "$base.rc" 2>/dev/null)") \
        || failed=$((failed + 1))
    wall=$(cat "$base.time" 2>/dev/null)
    printf '%-10s %5s %7.1f  %s\n' "$name" "$seed" "${wall:-0}" "$result"
    total=$((total + 1))
done < "$table"

echo "$total runs, $failed failed"
[ $failed -eq 0 ]
