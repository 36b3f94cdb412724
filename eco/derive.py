#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# derive.py    functional patch from the resynthesized netlist
# -----------------------------------------------------------------------------

"""Writes the cells that the resynthesized netlist adds to the release 1.1
layout: every register that the layout lacks, with the logic between it and
the registers, ports and clocks that the layout already has. A net that
feeds the D pin of a register that both netlists hold, and whose next state
is unchanged, is read from the layout as well. Registers whose next state
the change alters are named with --changed and patched by hand.

usage: derive.py NEW_NETLIST BASE_NETLIST LEF [LEF ...] --changed PATTERN ... --out PATCH
"""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^\s()]+)\s*\)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)\w*$")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as channel:
        text = channel.read()
    body = text[text.index(");") + 2:]
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        cells[clean(name)] = (master, {pin: clean(net) for pin, net in PIN.findall(pins)})
    return cells


def read_directions(paths):
    directions = {}
    master = None
    pin = None
    for path in paths:
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[(master, pin)] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new")
    parser.add_argument("base")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--changed", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    new = read_netlist(options.new)
    base = read_netlist(options.base)
    directions = read_directions(options.lefs)

    def is_register(master):
        return REGISTER.match(master) is not None

    def pin_direction(master, pin):
        direction = directions.get((master, pin))
        if direction is None:
            sys.exit(f"derive: no direction for {master}/{pin}")
        return direction

    # Driver of every net of the new netlist
    drivers = {}
    for name, (master, pins) in new.items():
        for pin, net in pins.items():
            if pin_direction(master, pin) == "output":
                drivers[net] = (name, pin)

    new_registers = sorted(n for n, (m, _) in new.items() if is_register(m) and n not in base)
    base_registers = {n for n, (m, _) in base.items() if is_register(m)}
    kept_registers = {n for n, (m, _) in new.items() if is_register(m)} & base_registers
    gone = sorted(n for n in base_registers if n not in new and not n.endswith("__plain"))
    if gone:
        for name in gone[:20]:
            print(f"derive: register {name} of the layout is not in the new netlist")
        sys.exit(f"derive: {len(gone)} registers of the layout are missing from the new netlist")

    def changed(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in options.changed)

    # D-pin nets of the registers that keep their next state
    held_inputs = {}
    for name in sorted(kept_registers):
        if changed(name):
            continue
        pins = new[name][1]
        if "D" in pins and "D" in base[name][1]:
            held_inputs.setdefault(pins["D"], []).append(name)

    clocks = {"clk", "pclk"}
    cone = set(new_registers)
    boundary = {}
    pending = list(new_registers)
    while pending:
        name = pending.pop()
        master, pins = new[name]
        for pin, net in pins.items():
            if pin_direction(master, pin) != "input":
                continue
            if net in clocks:
                boundary[net] = ("clock", net)
                continue
            if net not in drivers:
                boundary[net] = ("port", net)
                continue
            driver, driver_pin = drivers[net]
            if driver in cone:
                continue
            driver_master = new[driver][0]
            if driver_master.startswith("ICG") and driver in base:
                boundary[net] = ("clockgate", driver)
                continue
            if net in held_inputs:
                boundary[net] = ("input", held_inputs[net])
                continue
            if is_register(driver_master) and driver in kept_registers:
                base_master, base_pins = base[driver]
                if driver_pin not in base_pins:
                    sys.exit(f"derive: {driver}/{driver_pin} has no net in the layout")
                boundary[net] = ("register", f"{driver}/{driver_pin}")
                continue
            cone.add(driver)
            pending.append(driver)

    # Nets of the patch: each new cell's outputs, and the boundary nets it reads
    with open(options.out, "w") as channel:
        channel.write(f"# generated by eco/derive.py from {options.new} against {options.base}\n")
        channel.write("# kind name master pin=net ...; a net is new:NAME, register:INSTANCE/PIN (its output),\n")
        channel.write("# input:INSTANCE/D (the net at that pin), port:NAME, clock:NAME or clockgate:INSTANCE\n")

        # Of the registers that share a D net, the reader takes the one whose
        # name has most in common with its own, which is of its own lane.
        def common(first, second):
            length = 0
            while length < min(len(first), len(second)) and first[length] == second[length]:
                length += 1
            return length

        def reference(net, reader):
            if net in boundary:
                kind, value = boundary[net]
                if kind == "input":
                    value = max(value, key=lambda name: (common(name, reader), name)) + "/D"
                return f"{kind}:{value}"
            return f"new:{net}"

        for name in sorted(cone, key=lambda n: (not is_register(new[n][0]), n)):
            master, pins = new[name]
            kind = "register" if is_register(master) else "cell"
            fields = [f"{pin}={reference(net, name)}" for pin, net in sorted(pins.items())]
            channel.write(f"{kind} {name} {master} {' '.join(fields)}\n")

        # New registers whose outputs the rest of the new netlist reads:
        # those loads change outside the cone and are patched by hand.
        for name in new_registers:
            master, pins = new[name]
            for pin, net in pins.items():
                if pin_direction(master, pin) != "output":
                    continue
                outside = sorted({load for load, (m, p) in new.items() if load not in cone
                                  for lp, ln in p.items() if ln == net and pin_direction(m, lp) == "input"})
                if outside:
                    channel.write(f"# read outside the patch: {name}/{pin} by {len(outside)} cells\n")

    registers = sum(1 for n in cone if is_register(new[n][0]))
    kinds = {}
    for kind, _ in boundary.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"derive: {registers} new registers, {len(cone) - registers} cells, boundary nets {kinds}, "
          f"ports {sorted(v for k, v in boundary.values() if k == 'port')}")


if __name__ == "__main__":
    main()
