#!/bin/bash
# -----------------------------------------------------------------------------
# run_check.sh    runs one faulted bench and looks for its check
# -----------------------------------------------------------------------------
# Arguments: fault folder, run name, expected message, clk period in ns, runs
# file and time limit in seconds. Prints one line, whose fifth field is the
# verdict, and writes it to the folder's verdict file.

set -u
folder=$1 run=$2 text=$3 period=$4 runs=$5 limit=$6
name=$(basename "$folder")
program=$folder/obj/bench
log=$folder/run.log
rm -f "$log" "$folder/verdict"

# Build time from the build rule's stamps
build_time=-
if [ -f "$folder/build.time" ]; then
    build_time="$(cat "$folder/build.time")s"
fi

args=$(awk -v run="$run" '!/^#/ && $1 == run {$1 = ""; print}' "$runs")

# Run
run_time=-
rc=-
if [ ! -x "$program" ]; then
    verdict=NO-BUILD
elif [ -z "$args" ]; then
    verdict=NO-RUN
else
    start=$(date +%s.%N)
    # The plusargs are split on purpose, as run_bench.sh does.
    # shellcheck disable=SC2086
    timeout "$limit" "$program" $args +period_ns="$period" > "$log" 2>&1
    rc=$?
    run_time=$(printf '%.1fs' "$(echo "$(date +%s.%N) - $start" | bc)")

    # The run fails as in run_bench.sh. A timeout or a signal counts as a
    # crash even where the message came first, since the log may be cut.
    failed=0
    if [ "$rc" != 0 ] || grep -q 'BENCH FAIL' "$log" || grep -qE '%(Error|Fatal)' "$log"; then
        failed=1
    fi
    if [ ! -s "$log" ]; then
        verdict=NO-LOG
    elif [ "$rc" -eq 124 ]; then
        verdict=TIMEOUT
    elif [ "$rc" -gt 128 ]; then
        verdict=CRASH
    elif [ "$failed" = 0 ]; then
        verdict=PASSED
    elif grep -qF -- "$text" "$log"; then
        verdict=FIRED
    else
        verdict=OTHER
    fi
fi

first=$(grep -m1 -E '%(Error|Fatal)|BENCH FAIL' "$log" 2>/dev/null)
line=$(printf '%-16s %-10s %7s %7s  %-8s %s' "$name" "$run" "$build_time" "$run_time" \
       "$verdict" "${first:-(exit $rc)}")
echo "$line" > "$folder/verdict"
echo "$line"
