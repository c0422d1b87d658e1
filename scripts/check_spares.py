#!/usr/bin/env python3
"""Hold a layout's spare cells to the plan: islands, mix, ties, open outputs and reach."""

import argparse
import glob
import math
import os
import re
import sys

from check_floorplan import Def, Report, Unreadable, read_lef_sizes, read_settings

SPARE = re.compile(r"^spare_c(\d+)_r(\d+)_(\w+?)(?:_(\d+))?$")
COLUMNS = 5
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")
OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L"}


def read_mix(settings):
    if "SPARE_MIX" not in settings or "SPARE_ROWS" not in settings:
        raise Unreadable("the settings give no SPARE_MIX or SPARE_ROWS")
    mix = {}
    for item in settings["SPARE_MIX"].split():
        master, count = item.split(":")
        mix[master] = int(count)
    return mix, int(settings["SPARE_ROWS"])


def read_settings_joined(path):
    """Settings with continued lines joined."""
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = re.sub(r"\s+", " ", match.group(2))
    return settings


def connections(def_text):
    """Each net's pins, from the head of its statement (before any wiring)."""
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", def_text, re.M | re.S)
    if not section:
        raise Unreadable("the DEF has no NETS section")
    nets = {}
    for block in re.split(r"\n\s*- ", "\n" + section.group(1)):
        block = block.strip()
        if not block:
            continue
        name = block.split(None, 1)[0].replace("\\", "")
        head = re.split(r"\s\+\s", block, maxsplit=1)[0]
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True, help="the flow's settings, with SPARE_MIX and SPARE_ROWS")
    parser.add_argument("--reach", type=float, default=20.0, help="um from a logic cell to a complete island")
    parser.add_argument("--used", default="", help="spares that a patch uses, comma separated")
    args = parser.parse_args()
    report = Report()
    try:
        run(args, report)
    except Unreadable as error:
        print(f"FAIL  unreadable input: {error}")
        return 1
    if report.failures:
        print(f"{report.failures} checks failed")
        return 1
    print("all checks passed")
    return 0


def run(args, report):
    mix, rows = read_mix(read_settings_joined(args.config))
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    sizes = read_lef_sizes(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    layout = Def(args.def_path)
    text = open(args.def_path).read()
    nets = connections(text)
    used = {name for name in args.used.split(",") if name}

    # Islands and their cells
    islands = {}
    ties = {}
    logic = []
    for name, (master, status, x, y, orient) in layout.components.items():
        match = SPARE.match(name)
        if match:
            column, row, kind, index = match.groups()
            key = (int(column), int(row))
            if kind in ("tiehi", "tielo"):
                ties.setdefault(key, {})[kind] = name
            else:
                islands.setdefault(key, []).append((name, master, x, y))
            continue
        if master.startswith(NOT_LOGIC) or master not in sizes:
            continue
        width, height = sizes[master]
        logic.append((name, x + width / 2, y + height / 2))

    expected = {(column, row) for column in range(COLUMNS) for row in range(rows)}
    report.check(set(islands) == expected,
                 f"islands: {len(islands)} found, {len(expected)} planned ({COLUMNS} columns of {rows})")
    missing = sorted(expected - set(islands))
    if missing:
        report.note("missing: " + ", ".join(f"c{c}_r{r}" for c, r in missing))

    # Count by type
    wrong = []
    total = 0
    area = 0.0
    for key, cells in sorted(islands.items()):
        counts = {}
        for name, master, x, y in cells:
            counts[master] = counts.get(master, 0) + 1
            width, height = sizes.get(master, (0.0, 0.0))
            area += width * height
        total += len(cells)
        if counts != mix:
            wrong.append(f"c{key[0]}_r{key[1]}")
    report.check(not wrong and islands, f"mix: every island holds {sum(mix.values())} cells of {len(mix)} types as planned")
    if wrong:
        report.note("islands off the mix: " + ", ".join(wrong))
    report.note(f"{total} spare cells, {area:.1f} um2 without ties")

    # Ties, inputs and outputs
    pins_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of.setdefault(inst, {})[pin] = net
    loose = []
    for key, cells in islands.items():
        tie = ties.get(key, {})
        if set(tie) != {"tiehi", "tielo"}:
            loose.append(f"c{key[0]}_r{key[1]} ties")
            continue
        tie_nets = {pins_of.get(tie["tiehi"], {}).get("H"), pins_of.get(tie["tielo"], {}).get("L")} - {None}
        for name, master, x, y in cells:
            if name in used:
                continue
            for pin, net in pins_of.get(name, {}).items():
                if pin in OUTPUT_PINS:
                    if len(nets.get(net, [])) > 1:
                        loose.append(f"{name}/{pin} drives {net}")
                elif pin == "CLK" and master.startswith("SDFH"):
                    if net != "clk" and not net.startswith("clknet_"):
                        loose.append(f"{name}/{pin} on {net}, not on the clock")
                elif net not in tie_nets:
                    loose.append(f"{name}/{pin} on {net}")
    report.check(not loose, "unused spares: every input on its island's tie, register clocks on the clock, every output open")
    for item in loose[:10]:
        report.note(item)
    if used:
        found = used & {name for cells in islands.values() for name, master, x, y in cells}
        report.check(found == used, f"spares used by the patch: {len(found)} of {len(used)} named are spares")

    # Reach from every logic cell to the nearest complete island
    centres = []
    for key, cells in islands.items():
        if f"c{key[0]}_r{key[1]}" in wrong:
            continue
        centres.append((key, sum(c[2] for c in cells) / len(cells), sum(c[3] for c in cells) / len(cells)))
    farthest = (0.0, None, None)
    for name, x, y in logic:
        best = min((math.hypot(x - cx, y - cy), key) for key, cx, cy in centres) if centres else (math.inf, None)
        if best[0] > farthest[0]:
            farthest = (best[0], name, best[1])
    report.check(farthest[0] <= args.reach,
                 f"reach: every logic cell within {args.reach:.0f} um of a complete island "
                 f"(farthest {farthest[0]:.1f} um, {farthest[1]})")
    report.note(f"{len(logic)} logic cells measured")


if __name__ == "__main__":
    sys.exit(main())
