#!/usr/bin/env python3
"""Hold the hand-off views to the final layout they were written from."""

import argparse
import gzip
import hashlib
import re
import statistics
import sys

PIN_LAYERS = {"M4", "M6"}
SUPPLY_LAYER = "M9"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
EDGE_REACH = 0.3
TIE_CELLS = ("TIEHI", "TIELO")
CLOCK_PORT = "clk"

# Ports that must carry arcs in every timing view, by prefix
INPUT_GROUPS = ["st_", "lk_", "ack_", "dr_", "s_axi_", "axi_clk_en", "scan_in"]
OUTPUT_GROUPS = ["st_", "fw_", "dr_", "s_axi_", "scan_out"]

failures = 0


class Unreadable(Exception):
    pass


def check(ok, text):
    global failures
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures += 1


def read_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt").read()
        return open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")


def unescape(name):
    return name.replace("\\", "")


def group_of(name, groups):
    for prefix in groups:
        if name.startswith(prefix):
            return prefix
    return None


# Layout
def read_def(path):
    """Die size, signal pins (edge, layer, direction) and what each port's net reaches."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not (units and die and pins_section and nets_section):
        raise Unreadable(f"{path}: no UNITS, DIEAREA, PINS or NETS section")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    width, height = x1 - x0, y1 - y0
    pins = {}
    for entry in re.split(r"\n\s*- ", pins_section.group(1))[1:]:
        name = unescape(entry.split()[0])
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        layers = set(re.findall(r"\+ LAYER (\S+)", entry))
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not place:
            raise Unreadable(f"{path}: pin {name} is not placed")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        pins[name] = {"direction": direction, "layers": layers, "edge": edge_of(x, y, width, height)}
    port_nets = {}
    cell_nets = {}
    net_entries = re.split(r"\n\s*- ", nets_section.group(1))[1:]
    for entry in net_entries:
        head = entry.split("+", 1)[0]
        members = re.findall(r"\( (\S+) (\S+) \)", head)
        ports = [unescape(pin) for owner, pin in members if owner == "PIN"]
        cells = [(unescape(owner), pin) for owner, pin in members if owner != "PIN"]
        for port in ports:
            port_nets[port] = cells
        for cell in cells:
            cell_nets[cell] = cells
    masters = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+) (\S+)", components.group(1), re.M):
        masters[unescape(match.group(1))] = match.group(2)
    return {"width": width, "height": height, "pins": pins, "port_nets": port_nets, "cell_nets": cell_nets,
            "masters": masters,
            "nets": len(net_entries), "routed_nets": sum(1 for entry in net_entries if "ROUTED" in entry)}


def edge_of(x, y, width, height):
    if x < EDGE_REACH:
        return "west"
    if x > width - EDGE_REACH:
        return "east"
    if y < EDGE_REACH:
        return "south"
    if y > height - EDGE_REACH:
        return "north"
    return "inside"


def falling_head_only(layout, cells):
    """Whether a net reaches, through buffers, the scan inputs of falling-edge flip-flops alone.
    Functional mode holds scan_en low, and its constraints leave those inputs out."""
    loads = []
    todo = list(cells)
    while todo:
        cell, pin = todo.pop()
        master = layout["masters"].get(cell, "")
        if master.startswith("BUF") and pin == "A":
            todo.extend(member for member in layout["cell_nets"].get((cell, "Y"), []) if member != (cell, "Y"))
        else:
            loads.append((master, pin))
    return bool(loads) and all(master.startswith("SDFL") and pin == "SI" for master, pin in loads)


def untimed_ports(layout):
    """Inputs that reach no cell or only a falling-edge flip-flop's scan input, and
    outputs driven by a tie cell only."""
    unread, constant = set(), set()
    for name, pin in layout["pins"].items():
        cells = layout["port_nets"].get(name, [])
        if pin["direction"] == "INPUT" and (not cells or falling_head_only(layout, cells)):
            unread.add(name)
        if pin["direction"] == "OUTPUT" and cells and all(
                layout["masters"].get(cell, "").startswith(TIE_CELLS) for cell, _ in cells):
            constant.add(name)
    return unread, constant


# Abstract
def read_lef(path):
    """Macro name, class line, size and pins of an abstract."""
    text = read_text(path)
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise Unreadable(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", body)
    if not size:
        raise Unreadable(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
        pin_body = match.group(2)
        direction = re.search(r"DIRECTION (\w+)", pin_body).group(1)
        use = re.search(r"USE (\w+)", pin_body)
        layers = set(re.findall(r"LAYER (\S+) ;", pin_body))
        rects = [tuple(map(float, rect)) for rect in
                 re.findall(r"RECT\s+(-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)", pin_body)]
        pins[match.group(1)] = {"direction": direction, "use": use.group(1) if use else "SIGNAL",
                                "layers": layers, "rects": rects}
    return macro.group(1), body, (float(size.group(1)), float(size.group(2))), pins


def check_lef(path, layout):
    name, body, (width, height), pins = read_lef(path)
    check(name == "quire_sb" and re.search(r"CLASS BLOCK", body) is not None,
          f"LEF macro {name} of class BLOCK")
    check(abs(width - layout["width"]) < 0.001 and abs(height - layout["height"]) < 0.001,
          f"LEF size {width:.3f} x {height:.3f} um, die {layout['width']:.3f} x {layout['height']:.3f} um")

    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}

    counts, layout_counts = {}, {}
    for name, pin in signal.items():
        x0, y0, x1, y1 = pin["rects"][0]
        edge = edge_of((x0 + x1) / 2, (y0 + y1) / 2, width, height)
        counts[edge] = counts.get(edge, 0) + 1
    for pin in layout["pins"].values():
        layout_counts[pin["edge"]] = layout_counts.get(pin["edge"], 0) + 1
    text_counts = ", ".join(f"{edge} {counts.get(edge, 0)}" for edge in ("west", "east", "south", "north"))
    check(counts == layout_counts, f"LEF signal pins by edge: {text_counts} (DEF: " +
          ", ".join(f"{edge} {layout_counts.get(edge, 0)}" for edge in ("west", "east", "south", "north")) + ")")
    check(set(signal) == set(layout["pins"]), f"LEF pin names equal the DEF's ({len(signal)} of {len(layout['pins'])})")
    wrong_direction = [name for name, pin in signal.items()
                       if name in layout["pins"] and pin["direction"] != layout["pins"][name]["direction"]]
    check(not wrong_direction, f"LEF pin directions equal the DEF's ({len(wrong_direction)} differ)")
    off_layer = [name for name, pin in signal.items() if not pin["layers"] or not pin["layers"] <= PIN_LAYERS]
    layer_counts = {layer: sum(1 for pin in signal.values() if layer in pin["layers"]) for layer in sorted(PIN_LAYERS)}
    check(not off_layer, "LEF signal pins on M4 and M6 only (" +
          ", ".join(f"{layer} {count}" for layer, count in layer_counts.items()) +
          (f"; off: {', '.join(sorted(off_layer)[:5])}" if off_layer else "") + ")")
    check({pin["use"] for pin in supply.values()} == {"POWER", "GROUND"} and
          all(pin["layers"] == {SUPPLY_LAYER} for pin in supply.values()),
          f"LEF supply pins {', '.join(sorted(supply)) or 'none'} on {SUPPLY_LAYER}")

    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.M | re.S)
    covered = set()
    if obstruction:
        for match in re.finditer(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", obstruction.group(1)):
            covered.add(match.group(1))
    missing = [layer for layer in SIGNAL_LAYERS if layer not in covered]
    check(not missing, f"LEF obstructions on the routing layers M1 to M7" +
          (f" (missing {', '.join(missing)})" if missing else ""))
    return (width, height), signal


def check_same_abstract(path, other_path, layout):
    """The other revision's abstract must have the same outline and signal pins."""
    size, signal = check_lef(path, layout)
    _, _, other_size, other_pins = read_lef(other_path)
    other_signal = {name: pin for name, pin in other_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    check(size == other_size, f"LEF outline {size[0]:.3f} x {size[1]:.3f} um, other revision "
          f"{other_size[0]:.3f} x {other_size[1]:.3f} um")
    differ = sorted(name for name in set(signal) | set(other_signal) if signal.get(name) != other_signal.get(name))
    check(not differ, f"LEF signal pins equal the other revision's ({len(differ)} of {len(signal)} differ"
          + (f", such as {', '.join(differ[:3])}" if differ else "") + ")")


# Timing views
def read_liberty(path):
    """Each pin's direction and its arcs as {(timing_type, related_pin): first table value}."""
    text = read_text(path)
    library = re.search(r"library\s*\(\s*\"?([\w.]+)\"?\s*\)", text)
    cell = re.search(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)", text)
    unit = re.search(r"time_unit\s*:\s*\"?([^\";]+)\"?\s*;", text)
    if not (library and cell and unit):
        raise Unreadable(f"{path}: no library, cell or time unit")
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        start = match.end()
        depth, position = 1, start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if not brace:
                raise Unreadable(f"{path}: pin {match.group(1)} is not closed")
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        body = text[start:position]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = {}
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s{6}\}", body, re.S):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing.group(1))
            related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", timing.group(1))
            values = [float(value) for value in
                      re.findall(r"(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{"
                                 r"[^}]*?values\s*\(\s*\"([-0-9.eE+]+)", timing.group(1))]
            if kind:
                arcs[(kind.group(1), related.group(1) if related else "")] = max(values) if values else None
        pins[match.group(1)] = {"direction": direction.group(1) if direction else "", "arcs": arcs}
    return {"library": library.group(1), "cell": cell.group(1), "unit": unit.group(1).strip(), "pins": pins}


def check_liberty(path, corner, layout, unread, constant):
    view = read_liberty(path)
    pins = view["pins"]
    check(view["cell"] == "quire_sb" and view["unit"] == "1ps",
          f"{corner} Liberty {view['library']}: cell {view['cell']}, time unit {view['unit']}")
    check(set(pins) == set(layout["pins"]),
          f"{corner} Liberty pins equal the DEF's signal pins ({len(pins)} of {len(layout['pins'])})")

    missing = {}
    timed = {}
    for name, pin in layout["pins"].items():
        arcs = pins.get(name, {"arcs": {}})["arcs"]
        if pin["direction"] == "INPUT":
            group = group_of(name, INPUT_GROUPS)
            if group is None or name in unread:
                continue
            needed = [("setup_rising", CLOCK_PORT), ("hold_rising", CLOCK_PORT)]
        else:
            group = group_of(name, OUTPUT_GROUPS)
            if group is None or name in constant:
                continue
            needed = [("rising_edge", CLOCK_PORT)]
        key = f"{group} {'in' if pin['direction'] == 'INPUT' else 'out'}"
        timed[key] = timed.get(key, 0) + 1
        if not all(arc in arcs for arc in needed):
            missing.setdefault(key, []).append(name)
    for key in sorted(timed):
        names = missing.get(key, [])
        check(not names, f"{corner} Liberty arcs on {key}: {timed[key] - len(names)} of {timed[key]} ports" +
              (f" (none on {', '.join(sorted(names)[:4])})" if names else ""))
    insertion = pins.get(CLOCK_PORT, {"arcs": {}})["arcs"]
    check(("max_clock_tree_path", "") in insertion,
          f"{corner} Liberty insertion delay on {CLOCK_PORT}: "
          f"{insertion.get(('max_clock_tree_path', ''))} ps")
    return view


def clock_to_output(view):
    return {name: pin["arcs"][("rising_edge", CLOCK_PORT)] for name, pin in view["pins"].items()
            if ("rising_edge", CLOCK_PORT) in pin["arcs"] and pin["arcs"][("rising_edge", CLOCK_PORT)] is not None}


def check_corner_order(slower_name, slower, faster_name, faster):
    slow_delays, fast_delays = clock_to_output(slower), clock_to_output(faster)
    common = sorted(set(slow_delays) & set(fast_delays))
    if not common:
        check(False, f"clock-to-output {faster_name} below {slower_name}: no arcs in common")
        return
    reversed_ports = [name for name in common if fast_delays[name] >= slow_delays[name]]
    ratio = statistics.median(fast_delays[name] / slow_delays[name] for name in common)
    example = "dr_valid" if "dr_valid" in common else common[0]
    check(not reversed_ports,
          f"clock-to-output {faster_name} below {slower_name} on {len(common) - len(reversed_ports)} of "
          f"{len(common)} outputs, median ratio {ratio:.2f} ({example}: {fast_delays[example]:.1f} against "
          f"{slow_delays[example]:.1f} ps)")
    slow_insertion = slower["pins"][CLOCK_PORT]["arcs"].get(("max_clock_tree_path", ""))
    fast_insertion = faster["pins"][CLOCK_PORT]["arcs"].get(("max_clock_tree_path", ""))
    check(slow_insertion is not None and fast_insertion is not None and fast_insertion < slow_insertion,
          f"insertion delay {faster_name} below {slower_name}: {fast_insertion} against {slow_insertion} ps")


# Parasitics, netlist, constraints, GDS
def check_spef(path, corner, layout):
    nets = 0
    design = None
    try:
        with open(path) as spef:
            for line in spef:
                if line.startswith("*D_NET "):
                    nets += 1
                elif line.startswith("*DESIGN "):
                    design = line.split()[1].strip('"')
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    check(design == "quire_sb" and nets == layout["routed_nets"],
          f"{corner} SPEF of {design}: {nets} nets, the DEF has {layout['routed_nets']} routed of {layout['nets']}")


def check_netlist(path, layout):
    text = read_text(path)
    module = re.search(r"^module quire_sb\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise Unreadable(f"{path}: no module quire_sb")
    bits = 0
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?);", module.group(2), re.M):
        bits += abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
    cells = len(re.findall(r"^\s*[A-Za-z]\w* \S+\s+\((?:\.|\);)", module.group(2), re.M))
    check(bits == len(layout["pins"]), f"netlist module quire_sb: {bits} port bits, DEF {len(layout['pins'])}; {cells} instances")


def check_sdc(path, mode, clocks):
    text = read_text(path)
    found = set(re.findall(r"create(?:_generated)?_clock -name (\w+)", text))
    delays = len(re.findall(r"^set_input_delay", text, re.M)) + len(re.findall(r"^set_output_delay", text, re.M))
    cases = len(re.findall(r"^set_case_analysis", text, re.M))
    check(found == set(clocks) and delays > 0 and cases == 2 and not re.search(r"^source ", text, re.M),
          f"{mode} SDC: clocks {', '.join(sorted(found)) or 'none'}, {delays} port delays, "
          f"{cases} case settings, standalone")


def digest(path):
    hasher = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final layout")
    parser.add_argument("--gds", nargs=2, metavar=("VIEW", "FINAL"), required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--same-as", help="the other revision's abstract, which must match in outline and pins")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True,
                        help="timing view of a corner, slowest first")
    parser.add_argument("--spef", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True)
    parser.add_argument("--sdc", nargs=2, action="append", metavar=("MODE", "FILE"), required=True)
    arguments = parser.parse_args()

    try:
        layout = read_def(arguments.def_path)
        unread, constant = untimed_ports(layout)
        print(f"untimed by design: {len(unread)} inputs that reach no cell or a falling-edge scan input alone, {len(constant)} constant outputs "
              f"({', '.join(sorted(unread | constant)[:6])})")
        check(digest(arguments.gds[0]) == digest(arguments.gds[1]), "GDS equals the final layout's")
        if arguments.same_as:
            check_same_abstract(arguments.lef, arguments.same_as, layout)
        else:
            check_lef(arguments.lef, layout)
        check_netlist(arguments.netlist, layout)
        views = [(corner, check_liberty(path, corner, layout, unread, constant)) for corner, path in arguments.lib]
        for (slower_name, slower), (faster_name, faster) in zip(views, views[1:]):
            check_corner_order(slower_name, slower, faster_name, faster)
        for corner, path in arguments.spef:
            check_spef(path, corner, layout)
        clocks = {"func": ["core_clk", "axi_clk"], "shift": ["test_clk"]}
        for mode, path in arguments.sdc:
            check_sdc(path, mode, clocks.get(mode, []))
    except (Unreadable, AttributeError, ValueError, KeyError) as error:
        check(False, f"unreadable: {error}")

    print(f"{failures} checks failed" if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
