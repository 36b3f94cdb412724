#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_trace.py    traces the scan chains of a netlist against the chain list
# -----------------------------------------------------------------------------

import argparse
import re
import sys

REPEATER = re.compile(r"^(BUF|HB[0-9]|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

# Output pin of each repeater and scan flop
OUTPUTS = ("Y", "QN")


def fail(text):
    print(f"FAIL   scan_trace: {text}")
    sys.exit(1)


def plain(name):
    """Instance name without Verilog or DEF escapes."""
    return name.lstrip("\\").strip().replace("\\", "")


def read_netlist(path):
    """Cells with their connections, and the loads of every net."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read netlist {path}: {error}")
    body = text.split(";")
    cells = {}
    loads = {}
    for statement in body:
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, ports = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net for pin, net in CONNECTION.findall(ports)}
        name = plain(name)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append((name, pin))
    if not cells:
        fail(f"no cell instances found in {path}")
    return cells, loads


def read_chains(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read chain list {path}: {error}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"unparsed chain list line: {line}")
        chain, clock, length, first, last = fields
        chains[int(chain)] = dict(clock=clock, length=int(length), first=plain(first), last=plain(last))
    if not chains:
        fail(f"no chains in {path}")
    return chains


def next_stage(net, cells, loads, port):
    """From a net, through repeaters, to the next scan input or the scan port.
    Returns (kind, name, inversions)."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == port:
            found.append(("port", port, inversions))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inversions))
            elif REPEATER.match(master) and "Y" in pins:
                pending.append((pins["Y"], inversions))
            elif INVERTER.match(master) and "Y" in pins:
                pending.append((pins["Y"], inversions + 1))
    return found


def trace(chain, cells, loads):
    """Flops of one chain in order, with the inversions up to each flop's QN
    and up to the port. Returns (flops, parities, total, error)."""
    port_in = f"scan_in[{chain}]"
    port_out = f"scan_out[{chain}]"
    flops = []
    parities = []
    inversions = 0
    net = port_in
    while True:
        found = next_stage(net, cells, loads, port_out)
        if len(found) != 1:
            where = flops[-1] if flops else port_in
            what = "nothing" if not found else ", ".join(name for _, name, _ in found)
            return flops, parities, inversions, f"after {where} the chain reaches {what}"
        kind, name, extra = found[0]
        inversions += extra
        if kind == "port":
            return flops, parities, inversions, None
        if name in flops:
            return flops, parities, inversions, f"loops back to {name}"
        master, pins = cells[name]
        if "QN" not in pins:
            return flops, parities, inversions, f"{name} ({master}) drives nothing"
        inversions += 1
        flops.append(name)
        parities.append(inversions % 2)
        net = pins["QN"]


def main():
    parser = argparse.ArgumentParser(description="scan chains of a netlist against the chain list")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("header", help="testbench include to write")
    args = parser.parse_args()

    cells, loads = read_netlist(args.netlist)
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(8)):
        fail(f"chain list holds chains {sorted(chains)}, not 0 to 7")

    lines = [
        "// " + "-" * 77,
        "// scan_chains.svh    chain parameters, written by tests/scan/scan_trace.py",
        "// " + "-" * 77,
    ]
    lengths, totals, first_parities, last_parities = [], [], [], []
    misses = 0
    print(f"{'chain':>5} {'clock':>5} {'listed':>7} {'traced':>7} {'inv':>4}  result")
    for chain in range(8):
        listed = chains[chain]
        flops, parities, total, error = trace(chain, cells, loads)
        problems = []
        if error:
            problems.append(error)
        elif len(flops) != listed["length"]:
            problems.append(f"{len(flops)} flops, list says {listed['length']}")
        if flops and flops[0] != listed["first"]:
            problems.append(f"first flop {flops[0]}, list says {listed['first']}")
        if not error and flops and flops[-1] != listed["last"]:
            problems.append(f"last flop {flops[-1]}, list says {listed['last']}")
        for name in (listed["first"], listed["last"]):
            if name not in cells:
                problems.append(f"listed flop {name} is not in the netlist")

        # Where the trace broke, every scan flop is taken to invert (QN) and
        # the chain to hold no inverter, so the simulation still runs.
        if error or len(flops) != listed["length"]:
            first_parity = 1
            last_parity = listed["length"] % 2
            total = listed["length"] % 2
        else:
            first_parity = parities[0]
            last_parity = parities[-1]
        lengths.append(listed["length"])
        totals.append(total % 2)
        first_parities.append(first_parity)
        last_parities.append(last_parity)

        result = "ok" if not problems else "MISS " + "; ".join(problems)
        misses += bool(problems)
        print(f"{chain:>5} {listed['clock']:>5} {listed['length']:>7} {len(flops):>7} {total:>4}  {result}")

        lines.append(f"assign first_qn[{chain}] = dut.\\{listed['first']} .QN;")
        lines.append(f"assign last_qn[{chain}]  = dut.\\{listed['last']} .QN;")

    def array(name, values):
        return f"localparam int {name} [8] = '{{{', '.join(str(value) for value in values)}}};"

    lines[3:3] = [
        array("CHAIN_LENGTH", lengths),
        array("CHAIN_PARITY", totals),
        array("FIRST_PARITY", first_parities),
        array("LAST_PARITY", last_parities),
    ]
    with open(args.header, "w") as header:
        header.write("\n".join(lines) + "\n")

    if misses:
        print(f"FAIL   scan_trace: {misses} of 8 chains differ from the chain list")
        sys.exit(1)
    print("PASS   scan_trace: 8 chains match the chain list")


if __name__ == "__main__":
    main()
