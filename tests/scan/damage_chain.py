#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# damage_chain.py    netlist copy with one scan chain cut or reordered
# -----------------------------------------------------------------------------

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from scan_trace import read_chains, read_netlist, trace  # noqa: E402


def escaped(name):
    return "\\" + name + " "


def set_scan_input(text, instance, net):
    """Reconnects the SI pin of one instance in the netlist text."""
    start = text.find(escaped(instance) + " (")
    if start < 0:
        start = text.find(escaped(instance) + "(")
    if start < 0:
        sys.exit(f"damage_chain: instance {instance} not found")
    end = text.find(";", start)
    statement = text[start:end]
    changed, count = re.subn(r"\.SI\(\s*[^()]*?\s*\)", f".SI({net})", statement)
    if count != 1:
        sys.exit(f"damage_chain: {instance} has {count} SI connections")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description="netlist copy with one scan chain damaged")
    parser.add_argument("mode", choices=("cut", "swap"),
                        help="cut: last flop's scan input tied low; swap: first two flops exchanged")
    parser.add_argument("chain", type=int)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    args = parser.parse_args()

    cells, loads = read_netlist(args.netlist)
    read_chains(args.chains)
    flops, _, _, error = trace(args.chain, cells, loads)
    if error or len(flops) < 3:
        sys.exit(f"damage_chain: chain {args.chain} does not trace cleanly: {error}")
    text = open(args.netlist).read()

    if args.mode == "cut":
        text = set_scan_input(text, flops[-1], "1'b0")
        print(f"chain {args.chain}: scan input of {flops[-1]} tied low")
    else:
        # Only a swap of flops wired QN to SI without repeaters is done.
        first, second, third = flops[:3]
        into_first = cells[first][1]["SI"]
        first_out = cells[first][1]["QN"]
        second_out = cells[second][1]["QN"]
        if cells[second][1]["SI"] != first_out or cells[third][1]["SI"] != second_out:
            sys.exit(f"damage_chain: chain {args.chain} has repeaters between its first flops")
        text = set_scan_input(text, second, into_first)
        text = set_scan_input(text, first, second_out)
        text = set_scan_input(text, third, first_out)
        print(f"chain {args.chain}: {second} now shifts ahead of {first}")

    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
