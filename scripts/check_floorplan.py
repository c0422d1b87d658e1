#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

UTILIZATION = 0.44
UTILIZATION_TOLERANCE = 0.01
SPARE_UTILIZATION_LIMIT = 0.49
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
BANK_MASTER = "fakeregfile_64x64"
BANKS = 18
CHAINS = 16
PIN_LAYERS = {"M4", "M6"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = {"M8", "M9"}
CORNER_PINS = {"clk", "rst_n", "axi_rst_n", "axi_clk_en"}
CORNER_REACH = 6.0
ASYNC_PORTS = {"rst_n", "axi_rst_n"}
EDGES = {
    "west": ("st_", "lk_", "fw_"),
    "east": ("dr_", "ack_"),
    "south": ("s_axi_", "scan_in", "scan_out", "scan_en", "test_mode"),
}


class Unreadable(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    """Variables of a make file written as 'export NAME = value' or 'NAME ?= value'."""
    settings = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"settings {path}: {error}")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_geometry(path):
    """Numbers set in the floorplan's geometry script ('set name number')."""
    numbers = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"geometry {path}: {error}")
    for match in re.finditer(r"^set (\w+) ([0-9.]+)\s*$", text, re.M):
        numbers[match.group(1)] = float(match.group(2))
    return numbers


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes


class Def:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"DEF {path}: {error}")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not units or not die:
            raise Unreadable(f"DEF {path}: no units or no rectangular die area")
        self.scale = float(units.group(1))
        self.die = [int(value) / self.scale for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.scale, y / self.scale, (x + count_x * step_x) / self.scale))
        self.components = {}
        for match in re.finditer(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
            self.section(text, "COMPONENTS"), re.M,
        ):
            name, master, status, x, y, orient = match.groups()
            self.components[unescape(name)] = (master, status, int(x) / self.scale, int(y) / self.scale, orient)
        self.pins = {}
        for block in re.split(r"\n\s*- ", self.section(text, "PINS")):
            name = re.match(r"(\S+) \+ NET", block.strip())
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block)
            use = re.search(r"\+ USE (\w+)", block)
            if not name:
                continue
            if not layer or not place:
                raise Unreadable(f"pin {name.group(1)} has no layer or place")
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            x, y = int(place.group(1)), int(place.group(2))
            box = [(x + min(x0, x1)) / self.scale, (y + min(y0, y1)) / self.scale,
                   (x + max(x0, x1)) / self.scale, (y + max(y0, y1)) / self.scale]
            if place.group(3) not in ("N", "S", "FN", "FS"):
                raise Unreadable(f"pin {name.group(1)} turned {place.group(3)}")
            self.pins[unescape(name.group(1))] = (layer.group(1), box, use.group(1) if use else "SIGNAL")
        self.nets = {}
        for block in re.split(r";\s*\n", self.section(text, "NETS")):
            name = re.match(r"\s*- (\S+)", block)
            if not name:
                continue
            connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block)]
            self.nets[unescape(name.group(1))] = connections
        special = self.section(text, "SPECIALNETS")
        self.special_layers = set(re.findall(r"(?:NEW|ROUTED|FIXED) (M\d+|Pad) ", special))
        self.special_wires = []
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:NEW|ROUTED|FIXED) (M\d+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", special):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / 2
            xs = sorted((int(x0), int(x1)))
            ys = sorted((int(y0), int(y1)))
            box = [xs[0] - (half if xs[0] == xs[1] else 0), ys[0] - (half if ys[0] == ys[1] else 0),
                   xs[1] + (half if xs[0] == xs[1] else 0), ys[1] + (half if ys[0] == ys[1] else 0)]
            self.special_wires.append((layer, [value / self.scale for value in box]))
        self.signal_layers = set(re.findall(r"(?:NEW|ROUTED|FIXED) (M\d+|Pad) ", self.section(text, "NETS")))
        if not self.components or not self.pins or not self.nets or not self.rows:
            raise Unreadable(f"DEF {path}: components, pins, nets or rows missing")

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise Unreadable(f"DEF has no {name} section")
        return match.group(1)


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("PASS  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1

    def note(self, text):
        print("      " + text)


def base_area(netlist, scan_swap, sizes):
    """Standard-cell area of the synthesized netlist with the scan flip-flops swapped in."""
    try:
        text = open(netlist).read()
        lines = open(scan_swap).read().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    swap = {}
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 3:
            raise Unreadable(f"{scan_swap}: unread line '{line}'")
        swap[words[0]] = words[1]
    if not swap:
        raise Unreadable(f"{scan_swap}: no swap")
    area = 0.0
    cells = 0
    for master in re.findall(r"^\s*(\w+)\s+(?:\\\S+|[\w$]+)\s*\(", text, re.M):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        master = swap.get(master, master)
        if master == BANK_MASTER:
            continue
        if master not in sizes:
            raise Unreadable(f"{netlist}: no size for {master}")
        width, height = sizes[master]
        area += width * height
        cells += 1
    return area, cells


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scan-swap", required=True)
    parser.add_argument("--expected-utilization", type=float,
                        help="for a revision other than the base: the utilization expected, in percent, reported only")
    parser.add_argument("--spares-reported-only", action="store_true",
                        help="report the utilization with spares without holding it to the final drop's bound")
    args = parser.parse_args()
    report = Report()
    try:
        run(args, report)
    except Unreadable as error:
        report.check(False, f"unreadable: {error}")
    print(f"{report.failures} checks failed" if report.failures else "all checks passed")
    return 1 if report.failures else 0


def run(args, report):
    settings = read_settings(args.config)
    geometry = read_geometry(os.path.join(os.path.dirname(args.config), "geometry.tcl"))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    sizes = read_lef_sizes(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
                           + [os.path.join(platform, "lef", f"{BANK_MASTER}.lef")])
    design = Def(args.def_file)

    # Outline
    core_box = [min(row[0] for row in design.rows), min(row[1] for row in design.rows),
                max(row[2] for row in design.rows), max(row[1] for row in design.rows) + 0.27]
    try:
        margin_x = float(settings["CORE_MARGIN_X"])
        margin_y = float(settings["CORE_MARGIN_Y"])
    except (KeyError, ValueError):
        raise Unreadable("CORE_MARGIN_X or CORE_MARGIN_Y missing from the settings")
    core = [design.die[0] + margin_x, design.die[1] + margin_y, design.die[2] - margin_x, design.die[3] - margin_y]
    if not (core[0] <= core_box[0] + 1e-6 and core_box[2] <= core[2] + 1e-6 and core_box[3] <= core[3] + 1e-6):
        raise Unreadable("rows lie outside the core that the settings give")
    width, height = core[2] - core[0], core[3] - core[1]
    report.check(abs(height / width - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                 f"outline: core {width:.3f} x {height:.3f} um, height/width {height / width:.4f} (2 +- 1%)")

    # Banks
    banks = {name: value for name, value in design.components.items() if value[0] == BANK_MASTER}
    report.check(len(banks) == BANKS, f"banks: {len(banks)} of {BANKS}")
    bank_w, bank_h = sizes[BANK_MASTER]
    boxes = {name: (x, y, x + bank_w, y + bank_h) for name, (_, _, x, y, _) in banks.items()}
    bad_orient = [name for name, value in banks.items() if value[4] != "N" or value[1] not in ("FIXED", "FIRM")]
    report.check(not bad_orient, f"bank orientation: all unturned (pins facing west) and fixed; wrong: {bad_orient[:3]}")
    centre = (core[0] + core[2]) / 2
    report.check(all(box[0] < centre for box in boxes.values()),
                 f"banks west of the core's centre ({centre:.2f} um)")
    columns = sorted({round(box[0], 3) for box in boxes.values()})
    levels = sorted({round(box[1], 3) for box in boxes.values()})
    report.check(len(columns) == 3 and len(levels) == 6, f"banks in {len(columns)} columns and {len(levels)} rows (3 x 6)")
    inside = all(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3] for box in boxes.values())
    clash = [a for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    report.check(inside and not clash, "banks inside the core, none overlapping")
    gaps = [levels[i + 1] - levels[i] - bank_h for i in range(len(levels) - 1)]
    report.check(all(2.0 <= gap <= 4.0 for gap in gaps), f"gaps between bank rows {[round(g, 3) for g in gaps]} um (2 to 4)")
    m4_pitch = geometry.get("m4_pitch", 0.048)
    off_track = [name for name, box in boxes.items() if abs(box[1] / m4_pitch - round(box[1] / m4_pitch)) > 1e-3]
    report.check(not off_track, "bank pins on M4 tracks (bank y on the M4 pitch)")

    # Keep-outs: no row, and no standard cell, within the halo of a bank
    try:
        halo_x = float(settings["MACRO_ROWS_HALO_X"])
        halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    except (KeyError, ValueError):
        raise Unreadable("MACRO_ROWS_HALO_X or MACRO_ROWS_HALO_Y missing from the settings")
    keepouts = [(b[0] - halo_x + 1e-3, b[1] - halo_y + 1e-3, b[2] + halo_x - 1e-3, b[3] + halo_y - 1e-3) for b in boxes.values()]
    row_hits = [row for row in design.rows for k in keepouts if overlaps((row[0], row[1], row[2], row[1] + 0.27), k)]
    report.check(not row_hits, f"keep-outs: no row within {halo_x} um beside or {halo_y} um above or below a bank ({len(row_hits)} rows)")
    gap_rows = 0
    for column in columns:
        for i in range(len(levels) - 1):
            gap = (column, levels[i] + bank_h, column + bank_w, levels[i + 1])
            gap_rows += sum(1 for row in design.rows if overlaps((row[0], row[1], row[2], row[1] + 0.27), gap))
    report.check(gap_rows == 0, f"gaps between bank rows hold no row ({gap_rows})")
    cell_hits = []
    for name, (master, status, x, y, orient) in design.components.items():
        if master == BANK_MASTER:
            continue
        if master not in sizes:
            raise Unreadable(f"no size for {master}")
        cell = (x, y, x + sizes[master][0], y + sizes[master][1])
        if any(overlaps(cell, k) for k in keepouts):
            cell_hits.append(name)
    report.check(not cell_hits, f"keep-outs hold no cell ({len(cell_hits)}, such as {cell_hits[:2]})")

    # Utilization of the base netlist
    area, cells = base_area(args.netlist, args.scan_swap, sizes)
    free = width * height - len(banks) * bank_w * bank_h
    utilization = area / free
    figure = (f"utilization: {area:.1f} um2 of standard cells ({cells} cells) over {free:.1f} um2 "
              f"of core less banks = {100 * utilization:.1f}%")
    if args.expected_utilization is None:
        report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, f"{figure} (44 +- 1)")
    else:
        # The outline is sized by the base revision alone, so the final drop's figure is
        # reported against what the plan expected of it. Its spare cells and their ties
        # come on top, and the two together are held to the final drop's bound.
        report.note(f"{figure}, against about {args.expected_utilization:g}% expected")
        spares = [master for name, (master, *_rest) in design.components.items() if name.startswith("spare_")]
        spare_area = sum(sizes[master][0] * sizes[master][1] for master in spares)
        total = (area + spare_area) / free
        spare_figure = (f"utilization with spares: {len(spares)} spare and tie cells, {spare_area:.1f} um2 "
                        f"({100 * spare_area / free:.2f}%), in all {100 * total:.2f}%")
        if args.spares_reported_only:
            report.note(f"{spare_figure} (the final drop's bound is {100 * SPARE_UTILIZATION_LIMIT:.1f}%)")
        else:
            report.check(total <= SPARE_UTILIZATION_LIMIT,
                         f"{spare_figure} (at most {100 * SPARE_UTILIZATION_LIMIT:.1f}%)")

    # Placed density by region (figures, for the record)
    west_strip, channel = geometry.get("west_strip", 12.0), geometry.get("channel", 5.0)
    stack = (min(b[1] for b in boxes.values()), max(b[3] for b in boxes.values()))
    banks_right = max(b[2] for b in boxes.values())
    regions = {
        "west strip": [(core[0], stack[0], core[0] + west_strip, stack[1])],
        "channels": [(c - channel, stack[0], c, stack[1]) for c in columns],
        "control core and east strip": [(banks_right, stack[0], core[2], stack[1])],
        "south strip": [(core[0], core[1], core[2], stack[0])],
        "north strip": [(core[0], stack[1], core[2], core[3])],
    }
    for label, rects in regions.items():
        total = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects)
        used = 0.0
        for name, (master, status, x, y, orient) in design.components.items():
            if master == BANK_MASTER or master.startswith("TAPCELL"):
                continue
            cx = x + sizes[master][0] / 2
            cy = y + sizes[master][1] / 2
            if any(r[0] <= cx < r[2] and r[1] <= cy < r[3] for r in rects):
                used += sizes[master][0] * sizes[master][1]
        report.note(f"placed density, {label}: {100 * used / total:.1f}% of {total:.0f} um2")

    # Pins
    signal_pins = {name: pin for name, pin in design.pins.items() if pin[2] not in ("POWER", "GROUND")}
    wrong_layer = [name for name, pin in signal_pins.items() if pin[0] not in PIN_LAYERS]
    report.check(not wrong_layer, f"pins on M4 and M6 only ({len(wrong_layer)} elsewhere, such as {wrong_layer[:3]})")
    die = design.die

    def edge_of(box):
        if abs(box[0] - die[0]) < 1e-6:
            return "west"
        if abs(box[2] - die[2]) < 1e-6:
            return "east"
        if abs(box[1] - die[1]) < 1e-6:
            return "south"
        if abs(box[3] - die[3]) < 1e-6:
            return "north"
        return "inside"

    misplaced = []
    for name, (layer, box, use) in signal_pins.items():
        edge = edge_of(box)
        wanted = "west" if name in CORNER_PINS else next(
            (side for side, prefixes in EDGES.items() if name.startswith(prefixes)), None)
        if wanted is None:
            misplaced.append(f"{name} (no group)")
        elif edge != wanted:
            misplaced.append(f"{name} on {edge}, not {wanted}")
    report.check(not misplaced, f"pin sides: {len(signal_pins)} pins by group ({len(misplaced)} wrong, such as {misplaced[:3]})")
    far = [name for name in CORNER_PINS if name not in signal_pins or signal_pins[name][1][1] - die[1] > CORNER_REACH]
    report.check(not far, f"clock, resets and clock phase within {CORNER_REACH} um of the southwest corner ({far})")
    for side in ("west", "east"):
        layers = [signal_pins[n][0] for n in sorted(signal_pins, key=lambda n: signal_pins[n][1][1])
                  if edge_of(signal_pins[n][1]) == side]
        changes = sum(1 for a, b in zip(layers, layers[1:]) if a != b)
        report.check(len(layers) > 1 and changes >= 0.9 * (len(layers) - 1),
                     f"{side} pins alternate M4 and M6 ({changes} changes in {len(layers)} pins)")
    tracks = {"M4": (0.012, 0.048), "M6": (0.016, 0.064)}
    south_bad = []
    for name, (layer, box, use) in signal_pins.items():
        if edge_of(box) != "south":
            continue
        offset, pitch = tracks[layer]
        centre_y = (box[1] + box[3]) / 2
        if abs((centre_y - offset) / pitch - round((centre_y - offset) / pitch)) > 1e-3 or box[1] != die[1]:
            south_bad.append(name)
    south = [n for n, p in signal_pins.items() if edge_of(p[1]) == "south"]
    clashes = [(a, b) for i, a in enumerate(south) for b in south[i + 1:]
               if signal_pins[a][0] == signal_pins[b][0] and overlaps(
                   [signal_pins[a][1][0] - 0.05, signal_pins[a][1][1], signal_pins[a][1][2] + 0.05, signal_pins[a][1][3]],
                   signal_pins[b][1])]
    report.check(not south_bad and not clashes,
                 f"south pins touch the edge on a track of their layer, 0.05 um apart at least "
                 f"({len(south_bad)} off, {len(clashes)} too near)")

    # Scan chains
    flops = {name for name, value in design.components.items() if re.match(r"SDF[HL]", value[0])}
    falling = {name for name in flops if design.components[name][0].startswith("SDFL")}
    plain = [name for name, value in design.components.items() if re.match(r"(DFF|DHL|DLL|ASYNC)", value[0])]
    pin_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    net_of_port = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                net_of_port[pin] = net
    driver_of = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst != "PIN" and pin in ("QN", "Y", "Q"):
                driver_of[net] = (inst, pin)
            elif inst == "PIN" and pin in ASYNC_PORTS:
                driver_of[net] = ("PIN", pin)

    def first_stage(flop):
        net = pin_net.get((flop, "D"))
        for _ in range(8):
            source = driver_of.get(net)
            if not source:
                return False
            if source[0] == "PIN":
                return True
            master = design.components.get(source[0], ("",))[0]
            if not master.startswith("BUF"):
                return False
            net = pin_net.get((source[0], "A"))
        return False

    report.check(not plain, f"every flip-flop is a scan flip-flop ({len(plain)} are not, such as {plain[:3]})")

    # Repair may put buffers, delay cells and pairs of inverters into a chain; a
    # chain's net is followed through them.
    def reach(net):
        nets, todo = {net}, [net]
        while todo:
            for inst, pin in design.nets.get(todo.pop(), []):
                master = design.components.get(inst, ("",))[0]
                if pin == "A" and master.startswith(("BUF", "HB", "INV")):
                    out = pin_net.get((inst, "Y"))
                    if out and out not in nets:
                        nets.add(out)
                        todo.append(out)
        return nets

    def scan_loads(nets):
        return [inst for net in nets for inst, pin in design.nets.get(net, []) if pin == "SI" and inst in flops]

    on_chain = {}
    heads = set()
    lengths = []
    for chain in range(CHAINS):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if port_in not in net_of_port or port_out not in net_of_port:
            report.check(False, f"chain {chain}: port {port_in} or {port_out} unconnected")
            continue
        nets = reach(net_of_port[port_in])
        length = 0
        last = None
        while True:
            next_flops = scan_loads(nets)
            if len(next_flops) != 1:
                break
            flop = next_flops[0]
            if flop in on_chain:
                report.check(False, f"chain {chain}: {flop} already on chain {on_chain[flop]}")
                break
            on_chain[flop] = chain
            if length == 0:
                heads.add(flop)
            length += 1
            last = flop
            net = pin_net.get((flop, "QN"))
            if net is None:
                nets = set()
                break
            nets = reach(net)
        ends = net_of_port[port_out] in nets
        report.check(ends and last is not None and not first_stage(last),
                     f"chain {chain}: {length} flip-flops from {port_in} to {port_out}"
                     + ("" if ends else " (does not reach the port)")
                     + (f", ends on synchronizer first stage {last}" if last and first_stage(last) else ""))
        lengths.append(length)
    # Unused spare registers drive nothing and stay off the chains by plan.
    driving = {inst for pins in design.nets.values() for inst, pin in pins if pin == "QN"}
    spares = {name for name in flops if name.startswith("spare_") and name not in driving}
    missing = flops - set(on_chain) - spares
    report.check(not missing and len(flops) > 0,
                 f"every one of {len(flops) - len(spares)} flip-flops on one chain ({len(missing)} on none, "
                 f"such as {sorted(missing)[:3]}; {len(spares)} unused spare registers left out)")
    # A falling-edge scan flip-flop shifts as a stage of its own only at the head of a
    # chain; between rising-edge ones it takes its neighbour's new bit in the same cycle.
    inside = sorted(name for name in falling if name in on_chain and name not in heads)
    report.check(not inside, f"every one of {len(falling)} falling-edge scan flip-flops heads its chain"
                 + (f" ({len(inside)} do not, such as {inside[:3]})" if inside else ""))
    if lengths:
        report.note(f"chain lengths {min(lengths)} to {max(lengths)}")

    # Routing layers
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report.check(low in SIGNAL_LAYERS and high == "M7",
                 f"signal routing layers {low} to {high} (within M1 to M7, up to M7)")
    report.check(not (design.signal_layers - set(SIGNAL_LAYERS)),
                 f"signal wiring only on M1 to M7 ({sorted(design.signal_layers) or 'none yet'})")
    report.check(SUPPLY_LAYERS <= design.special_layers,
                 f"power mesh on M8 and M9 (supply layers {sorted(design.special_layers)})")
    # A strap runs along its layer; the pads of stacked vias from M5 to M8 are no straps.
    straps = [wire for layer, wire in design.special_wires if layer == "M6" and wire[2] - wire[0] > 1.0]
    over_banks = [wire for wire in straps if any(overlaps(wire, box) for box in boxes.values())]
    report.check(not over_banks and straps,
                 f"no M6 power strap over a bank ({len(over_banks)} of {len(straps)} M6 straps)")
    supply_pins = {name: pin for name, pin in design.pins.items() if pin[2] in ("POWER", "GROUND")}
    report.check(bool(supply_pins) and all(pin[0] == "M9" for pin in supply_pins.values()),
                 f"block supply pins on M9 ({sorted({pin[0] for pin in supply_pins.values()})})")


if __name__ == "__main__":
    sys.exit(main())
