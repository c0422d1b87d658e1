#!/usr/bin/env python3
"""Counts the routed wires that cross given vertical lines of a routed DEF.

For each x (in um) the script reads every horizontal segment of the signal
nets (NETS section, SPECIALNETS left out) and counts, by metal layer, the
segments that span that x and the nets that own them. It is a report, not a
check: it shows how much east-west routing crosses a bank column.

    python3 scripts/route_crossings.py build/quire_sb/final/quire_sb.def 10 22.27 35.61 49

Exits with status 1 when the DEF has no NETS section or no routed segment.
"""
import collections
import re
import sys

SEGMENT = re.compile(
    r"(?:NEW|ROUTED|FIXED)\s+(M\d+)\s+(?:\d+\s+)?"
    r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)\s*\(\s*(\S+)\s+(\S+)")


def read_segments(path):
    """Horizontal segments as (layer, x_low, x_high, net), in DEF units, and the units."""
    units = None
    segments = []
    in_nets = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
                continue
            elif line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
            match = SEGMENT.search(text)
            if not match:
                continue
            layer, xa, ya, xb, yb = match.groups()
            xb = xa if xb == "*" else xb
            yb = ya if yb == "*" else yb
            if ya == yb and xa != xb:
                segments.append((layer, min(int(xa), int(xb)), max(int(xa), int(xb)), net))
    return units, in_nets, segments


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip())
        return 2
    units, in_nets, segments = read_segments(argv[1])
    if units is None or not in_nets or not segments:
        print(f"FAIL  {argv[1]}: no units, no NETS section or no routed horizontal segment")
        return 1
    for x_um in argv[2:]:
        x = round(float(x_um) * units)
        wires = collections.Counter()
        nets = collections.defaultdict(set)
        for layer, low, high, net in segments:
            if low < x < high:
                wires[layer] += 1
                nets[layer].add(net)
        layers = sorted(wires, key=lambda name: int(name[1:]))
        text = ", ".join(f"{name} {wires[name]} wires of {len(nets[name])} nets" for name in layers)
        print(f"x = {float(x_um):.2f} um: {sum(wires.values())} wires; {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
