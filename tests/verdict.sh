# -----------------------------------------------------------------------------
# verdict.sh    pass or fail of one testbench run
# -----------------------------------------------------------------------------
# Sourced by the bench scripts and the makefiles, so it keeps to POSIX sh.

# Failure lines
# The bench's own errors, the simulators' errors, fatals, stops and failed
# assertions in either message style, and the C++ runtime's crash reports.
BENCH_FAILURES='BENCH (FAIL|ERROR)|%(Error|Fatal)|^ *(\[[^]]*\] *)?(ERROR|FATAL|Error|Fatal)(-[A-Z0-9_]+)?:'
BENCH_FAILURES=$BENCH_FAILURES'|[Aa]ssertion failed|\$(error|fatal|stop)\b|^Aborting'
BENCH_FAILURES=$BENCH_FAILURES'|Segmentation fault|core dumped|terminate called|std::bad_alloc'

# bench_verdict LOG EXIT
# Prints PASS, or FAIL with the reason, and returns 0 on a pass only. A run
# passes when it exited with 0, printed no failure line, and BENCH PASS is its
# one pass line and its last line before the simulator's closing lines.
bench_verdict() {
    local log="$1" status="${2-}" failure passes last

    if [ ! -f "$log" ]; then
        printf '%s\n' "FAIL (no log $log)"
        return 1
    fi
    if [ ! -s "$log" ]; then
        printf '%s\n' "FAIL (empty log, exit ${status:-unknown})"
        return 1
    fi

    # Exit status
    # 124 and 137 are what timeout returns when the run ran out of time.
    failure=$(grep -a -m1 -E "$BENCH_FAILURES" "$log" | tr -d '\000')
    case $status in
        0) ;;
        '' | *[!0-9]*)
            printf '%s\n' "FAIL (no exit status)${failure:+ $failure}"
            return 1 ;;
        124 | 137)
            printf '%s\n' "FAIL (timeout, exit $status)${failure:+ $failure}"
            return 1 ;;
        *)
            if [ "$status" -gt 128 ]; then
                printf '%s\n' "FAIL (signal $((status - 128)), exit $status)${failure:+ $failure}"
            else
                printf '%s\n' "FAIL (exit $status)${failure:+ $failure}"
            fi
            return 1 ;;
    esac

    # Failure lines
    if [ -n "$failure" ]; then
        printf '%s\n' "FAIL $failure"
        return 1
    fi

    # Pass line
    passes=$(grep -a -c -x 'BENCH PASS' "$log")
    if [ "$passes" = 0 ]; then
        printf '%s\n' "FAIL (no BENCH PASS, last line: $(grep -a -v '^\s*$' "$log" | tail -n 1 | tr -d '\000'))"
        return 1
    fi
    if [ "$passes" != 1 ]; then
        printf '%s\n' "FAIL (BENCH PASS $passes times)"
        return 1
    fi
    last=$(sed -E '/^- (.*: Verilog \$finish|S i m u l a t i o n)/,$d' "$log" \
           | grep -a -Ev '^(FIGURE |- |BENCH (NOTE|TRACE))|^\s*$' | tail -n 1 | tr -d '\000')
    if [ "$last" != "BENCH PASS" ]; then
        printf '%s\n' "FAIL (last line: $last)"
        return 1
    fi

    printf 'PASS\n'
}
