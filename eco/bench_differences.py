#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bench_differences.py    failures of the locked bench on a changed netlist
# -----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
from pathlib import Path

VERDICT = Path(__file__).resolve().parent.parent / "tests" / "verdict.sh"
CORE_RESET = 0x8
STATUS_ADDRESS = "008"
SHOWN_ERRORS = 20

# reg_expect of the bench: "<what>: register <addr> reads <value> (<bits>), expected <value>"
REGISTER_ERROR = re.compile(
    r"^BENCH ERROR .* cycle \d+ (?P<test>\S+): (?P<what>.*): register (?P<address>[0-9a-fA-F]{3}) "
    r"reads (?P<read>[0-9a-fA-FxXzZ]{8}) \([01xXzZ]{8}\), expected (?P<expected>[0-9a-fA-FxXzZ]{8})$")
ERROR_LINE = re.compile(r"^BENCH ERROR ")
ERROR_COUNT = re.compile(r"^BENCH FAIL (?P<test>\S+): (?P<count>\d+) errors$")


def shell(command, *arguments):
    result = subprocess.run(["bash", "-c", f". '{VERDICT}' || exit 2; {command}", "_", *arguments],
                            capture_output=True, text=True, errors="replace")
    return result.returncode, result.stdout.rstrip("\n")


def failure_pattern():
    status, pattern = shell('printf "%s" "$BENCH_FAILURES"')
    if status != 0 or not pattern:
        sys.exit(f"bench_differences: no failure pattern from {VERDICT}")
    return pattern


def run_names(runs_file):
    names = []
    for line in Path(runs_file).read_text().splitlines():
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            names.append(fields[0])
    return names


def hex_value(text):
    try:
        return int(text, 16)
    except ValueError:
        return None


# -----------------------------------------------------------------------------
# One run
# -----------------------------------------------------------------------------

def classify_run(folder, name, pattern):
    log = folder / f"run.{name}.log"
    rc_file = folder / f"run.{name}.rc"
    accounted, unaccounted = [], []

    rc = rc_file.read_text().strip() if rc_file.is_file() else ""
    _, verdict = shell('bench_verdict "$1" "$2"', str(log), rc)

    if not log.is_file():
        unaccounted.append("no log")
        return verdict, 0, accounted, unaccounted, 0
    lines = log.read_bytes().replace(b"\0", b"").decode(errors="replace").splitlines()

    # Exit status
    if rc == "":
        unaccounted.append("no exit status")
    elif rc in ("124", "137"):
        unaccounted.append(f"timeout, exit {rc}")
    elif rc != "0":
        unaccounted.append(f"exit {rc}")

    # Failure lines
    grep = subprocess.run(["grep", "-a", "-n", "-E", pattern, str(log)],
                          capture_output=True, text=True, errors="replace")
    if grep.returncode > 1:
        unaccounted.append(f"grep failed: {grep.stderr.strip()}")
    failures = [line.replace("\0", "") for line in grep.stdout.splitlines()]

    errors_shown = sum(1 for line in lines if ERROR_LINE.match(line))
    status_reads = 0
    summaries = []
    for numbered in failures:
        number, _, line = numbered.partition(":")
        where = f"line {number}: {line}"
        match = REGISTER_ERROR.match(line)
        count = ERROR_COUNT.match(line)
        if match and match["address"] == STATUS_ADDRESS:
            read, expected = hex_value(match["read"]), hex_value(match["expected"])
            if read is not None and expected is not None and read ^ expected == CORE_RESET:
                accounted.append(where)
                status_reads += 1
            else:
                unaccounted.append(where)
        elif count:
            summaries.append((where, int(count["count"])))
        else:
            unaccounted.append(where)

    # The bench's verdict line counts its errors. It is accounted when every
    # error was printed and each is a CORE_RESET difference, because the
    # bench stops printing after its first twenty.
    for where, count in summaries:
        if count == errors_shown == status_reads and count <= SHOWN_ERRORS and len(summaries) == 1:
            accounted.append(where)
        else:
            unaccounted.append(f"{where} ({errors_shown} error lines shown, "
                               f"{status_reads} CORE_RESET differences)")

    # Verdict line, the last before the simulator's closing lines
    body = [line for line in lines
            if line.strip() and not re.match(r"^(FIGURE |- |BENCH (NOTE|TRACE))", line)]
    last = body[-1] if body else ""
    if last == "BENCH PASS":
        if summaries or lines.count("BENCH PASS") != 1:
            unaccounted.append("BENCH PASS with other verdicts")
    elif not ERROR_COUNT.match(last):
        unaccounted.append(f"no verdict, last line: {last or (lines[-1] if lines else '(empty log)')}")

    return verdict, len(failures), accounted, unaccounted, status_reads


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Classify the failures of the locked bench's runs on a changed netlist: "
                    "a STATUS read that differs from its expected value in CORE_RESET (0x8) "
                    "alone is accounted, any other failure is not.")
    parser.add_argument("folder", help="folder of run.NAME.log and run.NAME.rc")
    parser.add_argument("--runs", default="tests/bench_runs.txt", help="runs file")
    parser.add_argument("--expect", action="append", default=[], metavar="RUN=COUNT",
                        help="accounted differences the run must show")
    args = parser.parse_args()

    folder = Path(args.folder)
    pattern = failure_pattern()
    names = run_names(args.runs)
    if not names:
        sys.exit(f"bench_differences: no runs in {args.runs}")

    expected = {}
    for item in args.expect:
        name, _, count = item.partition("=")
        if name not in names or not count.isdigit():
            sys.exit(f"bench_differences: bad --expect {item}")
        expected[name] = int(count)

    rows, details = [], []
    total_unaccounted = 0
    for name in names:
        verdict, failures, accounted, unaccounted, status_reads = classify_run(folder, name, pattern)
        if name in expected and status_reads != expected[name]:
            unaccounted.append(f"{status_reads} STATUS reads differ in CORE_RESET, expected {expected[name]}")
        total_unaccounted += len(unaccounted)
        rows.append((name, verdict.split(" ", 1)[0] if verdict else "FAIL", failures,
                     len(accounted), len(unaccounted)))
        details += [(name, "accounted", where) for where in accounted]
        details += [(name, "unaccounted", where) for where in unaccounted]

    print(f"{'run':<10} {'verdict':<8} {'failures':>8} {'accounted':>9} {'unaccounted':>11}")
    for row in rows:
        print(f"{row[0]:<10} {row[1]:<8} {row[2]:>8} {row[3]:>9} {row[4]:>11}")
    print()
    for name, kind, where in details:
        print(f"{name:<10} {kind:<11} {where}")

    if total_unaccounted:
        print(f"FAIL   bench_differences: {total_unaccounted} unaccounted in {folder}")
        return 1
    print(f"PASS   bench_differences: every failure in {folder} is CORE_RESET alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
