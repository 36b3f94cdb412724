#!/bin/bash
# -----------------------------------------------------------------------------
# run_check.sh    runs one faulted bench and looks for its check
# -----------------------------------------------------------------------------
# Arguments: fault folder, run name, expected message, clk period in ns, runs
# file and time limit in seconds. Prints one line, whose fifth field is the
# verdict, and writes it to the folder's verdict file.

set -u
. "$(dirname "$0")/../verdict.sh" || exit 1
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
failure="(exit $rc)"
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

    # A timeout or a signal counts as a crash even where the message came
    # first, since the log may be cut.
    failure=$(bench_verdict "$log" "$rc")
    if [ ! -s "$log" ]; then
        verdict=NO-LOG
    elif [ "$rc" -eq 124 ]; then
        verdict=TIMEOUT
    elif [ "$rc" -gt 128 ]; then
        verdict=CRASH
    elif [ "$failure" = PASS ]; then
        verdict=PASSED
    elif grep -qF -- "$text" "$log"; then
        verdict=FIRED
    else
        verdict=OTHER
    fi
fi

line=$(printf '%-16s %-10s %7s %7s  %-8s %s' "$name" "$run" "$build_time" "$run_time" \
       "$verdict" "${failure#FAIL }")
echo "$line" > "$folder/verdict"
echo "$line"
