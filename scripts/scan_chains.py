#!/usr/bin/env python3
"""Shift length and inversion parity of every scan chain, for the shift and capture simulations.

A falling-edge flip-flop at a chain's head takes the bit that the tester drives
before the falling edge, and the chain's first rising-edge flip-flop takes it at the
next rising edge, so it adds no shift cycle: a chain shifts in as many cycles as it
holds rising-edge flip-flops.
"""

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
    """The chain's flip-flops in order, the inversion of each hop into a scan input,
    and that of the last hop to scan_out."""
    port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
    if port_in not in design.port_nets or port_out not in design.port_nets:
        raise Unreadable(f"chain {chain}: no port {port_in} or {port_out}")
    end = design.port_nets[port_out]
    nets = reach(design, design.port_nets[port_in])
    flops, hops, seen = [], [], set()
    while True:
        loads = [(instance, nets[net]) for net in nets for instance, pin in design.loads.get(net, [])
                 if pin == "SI" and design.instances[instance][0].startswith("SDF")]
        if len(loads) != 1:
            break
        flop, parity = loads[0]
        if flop in seen:
            raise Unreadable(f"chain {chain}: loops back to {flop}")
        seen.add(flop)
        flops.append(flop)
        hops.append(parity)
        out = design.net_of(flop, "QN")
        if out is None:
            raise Unreadable(f"chain {chain}: {flop} drives nothing")
        nets = reach(design, out)
    if end not in nets or not flops:
        raise Unreadable(f"chain {chain}: stops after {len(flops)} flip-flops, short of {port_out}")
    return flops, hops, nets[end]


def falling_head(design, flops):
    return design.instances[flops[0]][0].startswith("SDFL")


def observers(design, chains):
    """For each falling-edge head: the rising-edge flip-flop whose data input it drives,
    the shift cycles from that flip-flop's capture to scan_out, and the inversion from
    the head's data input to scan_out by that way."""
    where = {}
    for chain, (flops, hops, last) in enumerate(chains):
        tail = last
        for index in range(len(flops) - 1, -1, -1):
            where[flops[index]] = (chain, len(flops) - 1 - index, tail)
            tail ^= (hops[index] + 1) % 2
    found = []
    for chain, (flops, hops, last) in enumerate(chains):
        if not falling_head(design, flops):
            continue
        nets = reach(design, design.net_of(flops[0], "QN"))
        loads = [(instance, nets[net]) for net in nets for instance, pin in design.loads.get(net, [])
                 if pin == "D" and design.instances[instance][0].startswith("SDFH")]
        if len(loads) != 1:
            raise Unreadable(f"chain {chain}: the falling-edge head drives {len(loads)} data inputs, not 1")
        observer, inversion = loads[0]
        observed_chain, cycles, tail = where[observer]
        # The head's QN inverts its data input and the observer's QN its own, so the
        # two cancel.
        found.append((chain, observer, observed_chain, cycles, inversion ^ tail))
    return found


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
    parser.add_argument("--heads", required=True,
                        help="where each falling-edge head's capture reaches scan_out, for the capture simulation")
    args = parser.parse_args()
    try:
        design = read_verilog(args.netlist)
        stitched = read_stitch(args.stitch)
        chains = [trace(design, chain) for chain in range(CHAINS)]
        observed = observers(design, chains)
    except Unreadable as error:
        print(f"FAIL  unreadable: {error}")
        return 1
    wrong = [chain for chain in range(CHAINS) if len(chains[chain][0]) != stitched[chain]]
    with open(args.out, "w") as out:
        for chain, (flops, hops, last) in enumerate(chains):
            head = 1 if falling_head(design, flops) else 0
            inversions = sum(hops) + len(flops) + last
            out.write(f"{chain} {len(flops) - head} {inversions % 2}\n")
            note = f", falling-edge head, {len(flops) - 1} shift cycles" if head else ""
            print(f"chain {chain:2d}: {len(flops)} flip-flops, {inversions} inversions{note}")
    with open(args.heads, "w") as heads:
        for chain, observer, observed_chain, cycles, inversion in observed:
            heads.write(f"{observed_chain} {cycles} {inversion}\n")
            print(f"chain {chain:2d}: its head's capture is taken by {observer} on chain {observed_chain}, "
                  f"at scan_out {cycles} shift cycles later, inverted {inversion}")
    if wrong:
        print(f"FAIL  chains {wrong} differ in length from the stitching report")
        return 1
    print(f"PASS  {CHAINS} chains traced, lengths as stitched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
