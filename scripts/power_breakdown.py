#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_breakdown.py    workload power by unit, cell class and macro
# -----------------------------------------------------------------------------
"""Tables of a sign-off run's workload power, for a run record.

Reads the run folder's report.json, power/instances.tsv, activity/activity.tcl
and layout/final.v. Cells that synthesis left without a unit in their name
(and repair buffers) are counted to the unit that most of their loads belong
to, through chains of such cells. Any line that cannot be read stops the
script with an error.
"""

import argparse
import collections
import json
import pathlib
import re
import sys

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SUPPLY_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")
SPARE_PREFIX = "spare_"


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_figures(run):
    path = run / "report.json"
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"{path}: {error}")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


def read_instances(run):
    path = run / "power" / "instances.tsv"
    cells = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {line.strip()}")
            try:
                cells[fields[0]] = (fields[1], float(fields[5]))
            except ValueError:
                fail(f"{path}:{number}: {line.strip()}")
    if not cells:
        fail(f"{path} is empty")
    return cells


def read_activity(run):
    path = run / "activity" / "activity.tcl"
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as script:
        for number, line in enumerate(script, 1):
            found = pattern.match(line.strip())
            if not found and line.startswith("foreach {objects setter}"):
                break
            if not found:
                fail(f"{path}:{number}: {line.strip()}")
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
        else:
            fail(f"{path} ends before its annotation loop")
    return activity


def read_netlist(run):
    """Drivers and loads by net: {instance: (cell, {pin: net})}."""
    path = run / "layout" / "final.v"
    text = path.read_text()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
    netlist = {}
    for found in instance.finditer(text):
        cell, name, body = found.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in connection.findall(body)}
        netlist[name.lstrip("\\")] = (cell, pins)
    if not netlist:
        fail(f"{path}: no instances read")
    return netlist


def class_of(name, cell):
    if name.startswith(SPARE_PREFIX):
        return "spare cells"
    if cell.startswith("fakeram"):
        return "macro"
    if SUPPLY_CELLS.match(cell):
        return "fill and taps"
    if "clock_buffer" in name or name.startswith(("clkbuf", "clkload")):
        return "clock tree"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "register"
    if name.startswith("hold"):
        return "hold buffer"
    if re.match(r"(rebuffer|remap|split|input|output|wire|max_cap|max_length)\d", name):
        return "repair buffer"
    return "logic"


def unit_of(name):
    if name.startswith(SPARE_PREFIX):
        return "spares"
    return name.split(".")[0] if "." in name else None


def attribute(cells, netlist):
    """Unit of every cell; unnamed cells follow the majority of their loads."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(name)
    units = {name: unit_of(name) for name in cells}
    for name, (cell, _) in cells.items():
        if class_of(name, cell) in ("clock tree", "fill and taps"):
            units[name] = "clock tree" if class_of(name, cell) == "clock tree" else "-"
    for _ in range(60):
        changed = False
        for name, unit in units.items():
            if unit is not None or name not in netlist:
                continue
            votes = collections.Counter()
            for pin, net in netlist[name][1].items():
                if pin in OUTPUT_PINS:
                    votes.update(units.get(load) for load in loads[net])
            votes.pop(None, None)
            votes.pop("-", None)
            if votes:
                units[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    return {name: unit or "unattributed" for name, unit in units.items()}


def macro_fractions(cells, activity):
    clock = activity.get("clk")
    if clock is None:
        fail("activity has no clk")
    rows = []
    for name, (cell, _) in sorted(cells.items()):
        if not cell.startswith("fakeram"):
            continue
        try:
            enabled = activity[f"{name}.ce_in"][1]
            written = activity[f"{name}.we_in"][1]
            clocked = activity[f"{name}.clk"][0] / clock[0]
        except KeyError as error:
            fail(f"activity lacks {error}")
        rows.append((name, written, enabled - written, 1.0 - enabled, clocked))
    if not rows:
        fail("no macro in instances.tsv")
    return rows


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(v).ljust(w) for v, w in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule, ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", type=pathlib.Path, help="sign-off run folder, e.g. build/signoff/cvf")
    parser.add_argument("--top", type=int, default=12, help="units listed")
    args = parser.parse_args()

    figures = read_figures(args.run)
    cells = read_instances(args.run)
    activity = read_activity(args.run)
    units = attribute(cells, read_netlist(args.run))

    total = sum(power for _, power in cells.values()) * 1e3
    print(table("Sign-off figures (mW).", ["figure", "mW"],
                [(name, f"{value:.3f}") for name, value in figures.items()]))

    by_class = collections.Counter()
    by_unit = collections.Counter()
    count = collections.Counter()
    for name, (cell, power) in cells.items():
        by_class[class_of(name, cell)] += power * 1e3
        by_unit[units[name]] += power * 1e3
        count[units[name]] += 1
    print(table(f"Cell power of power/instances.tsv by class ({total:.3f} mW in all).",
                ["class", "mW"], [(name, f"{value:.3f}") for name, value in by_class.most_common()]))
    print(table("Largest units, unnamed cells counted to their loads' unit.", ["unit", "cells", "mW"],
                [(name, count[name], f"{value:.3f}") for name, value in by_unit.most_common(args.top)]))
    print(table("Macro access on the workload, as fractions of clk cycles.",
                ["macro", "write", "read", "idle", "clocked"],
                [(name, f"{w:.3f}", f"{r:.3f}", f"{i:.3f}", f"{c:.3f}")
                 for name, w, r, i, c in macro_fractions(cells, activity)]))


if __name__ == "__main__":
    main()
