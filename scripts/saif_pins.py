#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# saif_pins.py  Net activity of a flat netlist onto cell pins
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError  # noqa: E402

# The timer takes activity from pins only, while the simulator records the
# nets of the flat netlist. Each pin gets the record of its net.
ENTRY = re.compile(r"^\((\S+)\s+(\(T0 \d+\).*)\)\s*$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# The timer reads names as they stand and takes no escapes, so names go out
# plain. None of the netlist's names holds a space or a parenthesis.
def plain(name):
    if re.search(r"[\s()\\]", name):
        sys.exit(f"saif_pins: name {name!r} cannot be written plain")
    return name


# The netlist reader skips concatenations, which connect the memories' buses.
# The first net of one goes to the highest bit.
def bus_pins(path, cells):
    with open(path) as handle:
        text = handle.read()
    buses = {}
    for statement in text.split(";"):
        if "({" not in statement:
            continue
        words = statement.split()
        cell = unescape(words[1]) if len(words) > 1 else ""
        if cell not in cells:
            continue
        for match in re.finditer(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)", statement):
            nets = [Netlist._net(net) for net in match.group(2).split(",")]
            for bit, net in enumerate(reversed(nets)):
                buses.setdefault(cell, {})[f"{match.group(1)}[{bit}]"] = net
    return buses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="alkalurops_cal")
    parser.add_argument("--scope", required=True, help="instance path of the design, such as tb/dut")
    parser.add_argument("saif_in")
    parser.add_argument("saif_out")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top)
        buses = bus_pins(args.netlist, netlist.cells)
        with open(args.saif_in) as handle:
            lines = handle.read().splitlines()
    except (OSError, NetlistError) as error:
        sys.exit(f"saif_pins: {error}")

    # Net records at the design's own level
    path = []
    depth = 0
    records = {}
    header = []
    target = args.scope.split("/")
    for line in lines:
        stripped = line.strip()
        match = re.match(r"^\(INSTANCE\s+(\S+)", stripped)
        if match:
            path.append((unescape(match.group(1)), depth))
        if path and [name for name, _ in path] == target:
            entry = ENTRY.match(stripped)
            if entry:
                records[unescape(entry.group(1))] = entry.group(2)
        if not path and not records and not stripped.startswith("(INSTANCE"):
            header.append(line)
        bare = re.sub(r"\\.", "", stripped)
        depth += bare.count("(") - bare.count(")")
        while path and depth <= path[-1][1]:
            path.pop()
    if not records:
        sys.exit(f"saif_pins: no nets under {args.scope} in {args.saif_in}")

    with open(args.saif_out, "w") as handle:
        handle.write("\n".join(header) + "\n")
        for name in target:
            handle.write(f"(INSTANCE {plain(name)}\n")
        handle.write("(NET\n")
        for port in netlist.ports:
            for key in [port] + [f"{port}[{bit}]" for bit in range(netlist.ports[port][1])]:
                if key in records:
                    handle.write(f"({plain(key)} {records[key]})\n")
        handle.write(")\n")
        covered = 0
        for cell, (master, pins) in netlist.cells.items():
            pins = {**pins, **buses.get(cell, {})}
            entries = [(pin, records[net]) for pin, net in pins.items() if net in records]
            if not entries:
                continue
            covered += len(entries)
            handle.write(f"(INSTANCE {plain(cell)}\n(NET\n")
            for pin, record in entries:
                handle.write(f"({pin} {record})\n")
            handle.write(")\n)\n")
        handle.write(")\n" * len(target) + ")\n")
    print(f"saif_pins: {covered} pins from {len(records)} nets")


if __name__ == "__main__":
    main()
