#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spares_used.py    spare record of a layout after a metal-only change
# -----------------------------------------------------------------------------
"""The spares.txt of a changed layout: the record of the unchanged one, with
the spares that the change description names in a connect, disconnect or
clock line marked used in a seventh column. Marks already there are kept.
"""

import argparse
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
ORIENTS = {"R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"}
ARGUMENTS = {"level": 1, "net": 1, "connect": 2, "disconnect": 1, "clock": 3}


def fail(message):
    sys.exit(f"spares_used: {message}")


def spare_prefix():
    settings = ROOT / "flow" / "settings.tcl"
    found = re.search(r"^set\s+spare_prefix\s+(\S+)", settings.read_text(), re.M)
    if not found:
        fail(f"no spare_prefix in {settings}")
    return found.group(1)


# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

def read_record(path, prefix):
    rows = []
    seen = set()
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        valid = len(fields) in (6, 7) and fields[0].startswith(prefix) \
            and fields[0].startswith(fields[1] + "_") and fields[5] in ORIENTS \
            and all(re.fullmatch(r"-?\d+", value) for value in fields[3:5]) \
            and (len(fields) == 6 or fields[6] == "used")
        if not valid:
            fail(f"{path} line {number}: unparsed: {line.rstrip()}")
        if fields[0] in seen:
            fail(f"{path} line {number}: {fields[0]} twice")
        seen.add(fields[0])
        rows.append(fields)
    if not rows:
        fail(f"no spare in {path}")
    return rows


# -----------------------------------------------------------------------------
# Change description
# -----------------------------------------------------------------------------

def cell_of(word, where):
    slash = word.rfind("/")
    if slash < 1 or slash == len(word) - 1:
        fail(f"{where}: {word} is not CELL/PIN")
    return word[:slash]


def named_spares(path, level, prefix):
    """Spares named by the description, each with the line that names it first"""
    named = {}
    level_seen = False
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path} line {number}"
        command, arguments = words[0], words[1:]
        if command not in ARGUMENTS:
            fail(f"{where}: unknown command {command}")
        if len(arguments) != ARGUMENTS[command]:
            fail(f"{where}: {command} takes {ARGUMENTS[command]} words, not {len(arguments)}")
        if not level_seen and command != "level":
            fail(f"{where}: the level line must come first")

        cells = []
        if command == "level":
            if level_seen:
                fail(f"{where}: a second level line")
            if arguments[0] != level:
                fail(f"{where}: written for {arguments[0]}, not {level}")
            level_seen = True
        elif command == "net":
            if "/" in arguments[0]:
                fail(f"{where}: net names hold no slash")
        elif command == "connect":
            cells.append(cell_of(arguments[0], where))
            if "/" in arguments[1]:
                cells.append(cell_of(arguments[1], where))
        elif command == "disconnect":
            cells.append(cell_of(arguments[0], where))
        elif command == "clock":
            flop, net, register = arguments
            if "/" in flop or "/" in register:
                fail(f"{where}: clock FLOP NET REGISTER names cells, not pins")
            cells += [flop, register]
            if "/" in net:
                cells.append(cell_of(net, where))

        for cell in cells:
            if cell.startswith(prefix):
                named.setdefault(cell, where)
    if not level_seen:
        fail(f"{path} holds no level line")
    return named


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Mark the spares that a metal-only change uses.")
    parser.add_argument("--level", default=os.environ.get("CVF_LEVEL", ""),
                        help="level of the layout (cvf, cvf_split); CVF_LEVEL by default")
    parser.add_argument("record", help="spares.txt of the unchanged layout")
    parser.add_argument("change", help="change description (flow/metal_eco.tcl format)")
    parser.add_argument("output", nargs="?", default="-", help="spares.txt to write; standard output by default")
    args = parser.parse_args()
    if not args.level:
        fail("no level: give --level or set CVF_LEVEL")

    prefix = spare_prefix()
    rows = read_record(args.record, prefix)
    named = named_spares(args.change, args.level, prefix)
    recorded = {row[0] for row in rows}
    missing = sorted(set(named) - recorded)
    if missing:
        fail(f"{len(missing)} spares named but not in {args.record}: "
             + ", ".join(f"{name} ({named[name]})" for name in missing))

    lines = [f"# Spare cells of the layout changed by {args.change}, written by scripts/spares_used.py",
             f"# from {args.record}; places as after the first legalization (flow/spares.tcl)",
             "# instance group master x_dbu y_dbu orient [used]"]
    for row in rows:
        used = len(row) == 7 or row[0] in named
        lines.append(" ".join(row[:6] + (["used"] if used else [])))
    text = "\n".join(lines) + "\n"

    # Written beside the target and renamed, so the record may be rewritten in place.
    if args.output == "-":
        sys.stdout.write(text)
    else:
        work = args.output + ".work"
        with open(work, "w") as channel:
            channel.write(text)
        os.replace(work, args.output)
    marked = sum(1 for line in lines if line.endswith(" used"))
    print(f"spares_used: {len(named)} spares named by {args.change}, {marked} of {len(rows)} marked used",
          file=sys.stderr)


if __name__ == "__main__":
    main()
