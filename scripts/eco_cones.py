#!/usr/bin/env python3
"""Points that a new register reaches, with their cones in two synthesized netlists.

A register that is in the new netlist and not in the old one is new logic. Every
register input and output port that it reaches through gates alone may change its
next state, so those points and their fan-in cones are what a patch must build.
Each point's cone is printed from both netlists to the depth given.
"""

import argparse
import re
import sys

from netlist import Unreadable, read_verilog

REGISTER = re.compile(r"^(DFF|SDF[HL])")
TIE = {"TIEHIx1_ASAP7_75t_L": "1", "TIELOx1_ASAP7_75t_L": "0"}


def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance)


class Cones:
    def __init__(self, design):
        self.design = design
        self.driver = {}
        for name, (master, pins) in design.instances.items():
            for pin, net in pins.items():
                if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"):
                    self.driver[net] = (name, pin)
        self.ports = set(design.port_nets.values())

    def registers(self):
        found = {}
        for name, (master, pins) in self.design.instances.items():
            if REGISTER.match(master):
                found[register_name(name)] = (name, pins)
        return found

    def reached(self, nets):
        """Register inputs and output ports reached from nets through gates, as (point, net)."""
        loads = {}
        for name, (master, pins) in self.design.instances.items():
            for pin, net in pins.items():
                if pin not in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"):
                    loads.setdefault(net, []).append((name, pin))
        outputs = {net: port for port, net in self.design.port_nets.items()}
        points = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs and outputs[net] != net or net in self.ports and net in self.driver:
                points.append((f"port {outputs.get(net, net)}", net))
            for name, pin in loads.get(net, []):
                master, pins = self.design.instances[name]
                if REGISTER.match(master):
                    points.append((f"{register_name(name)}/{pin}", net))
                    continue
                stack.extend(n for p, n in pins.items() if p in ("Y", "QN", "Q", "GCLK", "CON", "SN"))
        return sorted(set(points))

    def show(self, net, depth, indent, out):
        if net in self.ports and net not in self.driver:
            out.append(f"{indent}{net} (port)")
            return
        if net not in self.driver:
            out.append(f"{indent}{net} (undriven)")
            return
        name, pin = self.driver[net]
        master, pins = self.design.instances[name]
        if REGISTER.match(master) or master in TIE or depth == 0:
            out.append(f"{indent}{net} = {master} {register_name(name)}/{pin}")
            return
        inputs = ", ".join(f"{p}={n}" for p, n in sorted(pins.items()) if n != net)
        out.append(f"{indent}{net} = {master} {name} ({inputs})")
        for p, n in sorted(pins.items()):
            if n != net:
                self.show(n, depth - 1, indent + "  ", out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--depth", type=int, default=3)
    args = parser.parse_args()
    try:
        old = Cones(read_verilog(args.old))
        new = Cones(read_verilog(args.new))
    except Unreadable as error:
        print(f"FAIL  unreadable input: {error}")
        return 1
    old_registers = old.registers()
    new_registers = new.registers()
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    print(f"registers: {len(old_registers)} old, {len(new_registers)} new")
    print(f"added: {', '.join(added) or 'none'}")
    print(f"removed: {', '.join(removed) or 'none'}")
    for name in added:
        instance, pins = new_registers[name]
        print(f"\nadded {name}")
        for pin in ("D", "CLK"):
            out = [f"  {pin}:"]
            new.show(pins.get(pin), args.depth, "    ", out)
            print("\n".join(out))
        points = new.reached([pins[pin] for pin in pins if pin in ("Q", "QN")])
        print(f"  reaches {len(points)} points: {', '.join(p for p, _ in points)}")
        for point, net in points:
            print(f"\npoint {point}")
            out = ["  new:"]
            new.show(net, args.depth, "    ", out)
            register = point.split("/")[0]
            if register in old_registers:
                out.append("  old:")
                old.show(old_registers[register][1].get(point.split("/")[1]), args.depth, "    ", out)
            elif point.startswith("port "):
                out.append("  old:")
                old.show(point[5:], args.depth, "    ", out)
            print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
