#!/usr/bin/env python3
"""Length and inversion parity of every scan chain, for the shift simulation."""

import argparse
import re
import sys

from netlist import Unreadable, read_verilog

CHAINS = 16


def reach(design, net):
    """Nets that a net drives through buffers and inverters, with their inversion."""
    parity = {net: 0}
    todo = [net]
    while todo:
        current = todo.pop()
        for instance, pin in design.loads.get(current, []):
            master, pins = design.instances[instance]
            if pin != "A" or not re.match(r"^(BUF|HB|INV|CKINV)", master):
                continue
            out = pins.get("Y")
            if out and out not in parity:
                parity[out] = parity[current] ^ (1 if "INV" in master else 0)
                todo.append(out)
    return parity


def trace(design, chain):
    port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
    if port_in not in design.port_nets or port_out not in design.port_nets:
        raise Unreadable(f"chain {chain}: no port {port_in} or {port_out}")
    end = design.port_nets[port_out]
    nets = reach(design, design.port_nets[port_in])
    length, inversions, seen = 0, 0, set()
    while True:
        loads = [(instance, nets[net]) for net in nets for instance, pin in design.loads.get(net, [])
                 if pin == "SI" and design.instances[instance][0].startswith("SDF")]
        if len(loads) != 1:
            break
        flop, parity = loads[0]
        if flop in seen:
            raise Unreadable(f"chain {chain}: loops back to {flop}")
        seen.add(flop)
        length += 1
        inversions += parity + 1
        out = design.net_of(flop, "QN")
        if out is None:
            raise Unreadable(f"chain {chain}: {flop} drives nothing")
        nets = reach(design, out)
    if end not in nets or length == 0:
        raise Unreadable(f"chain {chain}: stops after {length} flip-flops, short of {port_out}")
    return length, inversions + nets[end]


def read_stitch(path):
    lengths = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"stitch report {path}: {error}")
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
            raise Unreadable(f"{path}: unread line '{line}'")
        lengths[int(words[0])] = int(words[1])
    if sorted(lengths) != list(range(CHAINS)):
        raise Unreadable(f"{path}: chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch", required=True, help="the stitching step's chain report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        design = read_verilog(args.netlist)
        stitched = read_stitch(args.stitch)
        chains = [trace(design, chain) for chain in range(CHAINS)]
    except Unreadable as error:
        print(f"FAIL  unreadable: {error}")
        return 1
    wrong = [chain for chain in range(CHAINS) if chains[chain][0] != stitched[chain]]
    with open(args.out, "w") as out:
        for chain, (length, inversions) in enumerate(chains):
            out.write(f"{chain} {length} {inversions % 2}\n")
            print(f"chain {chain:2d}: {length} flip-flops, {inversions} inversions")
    if wrong:
        print(f"FAIL  chains {wrong} differ in length from the stitching report")
        return 1
    print(f"PASS  {CHAINS} chains traced, lengths as stitched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
