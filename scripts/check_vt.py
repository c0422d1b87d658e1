#!/usr/bin/env python3
"""Hold the layout's standard cells to the threshold-voltage mix of the plan."""

import argparse
import re
import sys

from netlist import Unreadable, read_design

MAX_SLVT_SHARE = 0.28
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
# Taps, fill and decap have no logic function and are left out of every count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"^(\w+)_ASAP7_75t_(\w+)$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_PORT = "clk"


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("PASS  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1

    def note(self, text):
        print("      " + text)


def clock_cells(design):
    """Buffers, inverters and gates between the clock port and the registers."""
    net = design.port_nets.get(CLOCK_PORT)
    if net is None:
        raise Unreadable(f"no net on port {CLOCK_PORT}")
    found, todo, seen = [], [net], {net}
    while todo:
        for instance, pin in design.loads.get(todo.pop(), []):
            master, pins = design.instances[instance]
            if re.match(r"^(BUF|HB|INV|CKINV)", master) and pin == "A":
                out = pins.get("Y")
            elif master.startswith("ICG") and pin == "CLK":
                out = pins.get("GCLK")
            else:
                continue
            found.append(instance)
            if out and out not in seen:
                seen.add(out)
                todo.append(out)
    return found


def run(args, report):
    design = read_design(args.design)
    counts = {name: 0 for name in FLAVOURS.values()}
    physical, macros, unknown = 0, set(), []
    wrong_flops, flops = [], 0
    for name, (master, pins) in design.instances.items():
        if PHYSICAL.match(master):
            physical += 1
            continue
        match = STANDARD.match(master)
        if not match:
            macros.add(master)
            continue
        flavour = FLAVOURS.get(match.group(2))
        if flavour is None:
            unknown.append(master)
            continue
        counts[flavour] += 1
        if SEQUENTIAL.match(master):
            flops += 1
            if flavour != "LVT":
                wrong_flops.append(f"{name} ({master})")
    total = sum(counts.values()) + len(unknown)
    if total == 0:
        raise Unreadable("no standard cells")

    report.note(f"{total} standard cells counted; {physical} tap, fill and decap cells left out; "
                f"macros left out: {sorted(macros) or 'none'}")
    for flavour in ("LVT", "RVT", "SLVT"):
        report.note(f"{flavour:4s} {counts[flavour]:6d} cells, {100 * counts[flavour] / total:5.1f}%")
    report.check(not unknown, f"every standard cell is LVT, RVT or SLVT ({len(unknown)} other, such as {unknown[:3]})")
    share = counts["SLVT"] / total
    report.check(share <= MAX_SLVT_SHARE,
                 f"SLVT share {100 * share:.1f}% of {total} cells (at most {100 * MAX_SLVT_SHARE:.0f}%)")
    report.check(flops > 0 and not wrong_flops,
                 f"flip-flops LVT: {flops - len(wrong_flops)} of {flops} ({len(wrong_flops)} not, such as {wrong_flops[:3]})")

    delay_cells = [f"{name} ({master})" for name, (master, pins) in design.instances.items() if master.startswith("HB")]
    wrong_delay = [text for text in delay_cells if not text.endswith("_ASAP7_75t_R)")]
    report.check(not wrong_delay,
                 f"delay cells RVT: {len(delay_cells) - len(wrong_delay)} of {len(delay_cells)} "
                 f"({len(wrong_delay)} not, such as {wrong_delay[:3]})")

    tree = clock_cells(design)
    kinds = {"buffers and inverters": [], "clock gates": []}
    wrong_clock = []
    for name in tree:
        master = design.instances[name][0]
        kinds["clock gates" if master.startswith("ICG") else "buffers and inverters"].append(name)
        if not master.endswith("_ASAP7_75t_L"):
            wrong_clock.append(f"{name} ({master})")
    report.check(bool(tree) and not wrong_clock,
                 f"clock cells LVT: {len(kinds['buffers and inverters'])} buffers and inverters, "
                 f"{len(kinds['clock gates'])} clock gates ({len(wrong_clock)} not LVT, such as {wrong_clock[:3]})")
    if not kinds["buffers and inverters"]:
        report.note("no clock buffer yet: the tree is not built")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF or flat Verilog netlist")
    args = parser.parse_args()
    report = Report()
    try:
        run(args, report)
    except Unreadable as error:
        report.check(False, f"unreadable: {error}")
    print(f"{report.failures} checks failed" if report.failures else "all checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
