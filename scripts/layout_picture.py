#!/usr/bin/python3
"""Picture of the final layouts for the README: banks, units and the clock."""

import argparse
import os
import re
import sys

from PIL import Image, ImageDraw, ImageFont

BANK_MASTER = "fakeregfile_64x64"
SKIPPED_MASTERS = ("FILLER", "DECAP", "TAPCELL")
CLOCK_NAMES = ("clkbuf_", "clock_trunk_", "u_axi_clock_gate")
CLOCK_MASTERS = ("ICG",)

# Cells that synthesis named alone (_123_) carry no unit in their names. They take the
# unit of most of their neighbours on nets of up to 12 pins, spreading out from the
# named cells for three rounds.
LOGIC_NAME = re.compile(r"_\d+_")
LOGIC_ROUNDS = 3
NEIGHBOUR_PINS = 12

# Groups, drawn in this order
UNITS = [
    ("west edge units", (47, 111, 208), ("u_store_in", "u_lookup", "u_forward_out")),
    ("control core", (250, 200, 100), ("u_entry_table", "u_age_matrix", "u_drain_select")),
    ("east drain", (34, 150, 60), ("u_drain_out",)),
    ("bank array logic", (142, 92, 196), ("u_bank_array",)),
    ("CSR", (0, 170, 170), ("u_csr",)),
]
OTHER = ("other cells", (200, 200, 200))
CLOCK_CELLS = ("clock buffers, gates", (235, 60, 150))
SPARES = ("spare cells", (0, 0, 0))
BANK = ("banks", (70, 80, 95))
CHANNEL = ("channels", (120, 120, 120))
CLOCK_WIRE = ("clock wires", (220, 0, 30))
TRUNK = ("clock trunk", (120, 0, 0))
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
CORE = (150, 150, 150)
TEXT = (0, 0, 0)

TITLE_HEIGHT = 26
MARGIN = 12
GAP = 24
LEGEND_COLUMN = 165
LEGEND_ROW = 18


class Unreadable(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"LEF {path}: {error}")
        master = None
        for line in text.splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    if BANK_MASTER not in sizes:
        raise Unreadable(f"no size for {BANK_MASTER} in the LEF files")
    return sizes


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end or end.start() < start.end():
        raise Unreadable(f"DEF {path}: no {name} section")
    return text[start.end():end.start()]


def unit_of(name, master):
    """Group of a cell from its master and the first level of its name."""
    if name.startswith("spare_"):
        return SPARES[0]
    if master.startswith(CLOCK_MASTERS) or name.startswith(CLOCK_NAMES):
        return CLOCK_CELLS[0]
    top = re.split(r"[./]", name.replace("\\", ""), maxsplit=1)[0]
    for label, colour, prefixes in UNITS:
        if top in prefixes:
            return label
    return OTHER[0]


def route_points(text):
    """Polylines of a net's routing, in DEF units."""
    lines = []
    text = re.sub(r"RECT \([^)]*\)|VIRTUAL \([^)]*\)", " ", text)
    for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", text)[1:]:
        points = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", piece):
            last = points[-1] if points else None
            if (x == "*" or y == "*") and last is None:
                raise Unreadable("route starts with '*'")
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if len(points) >= 2:
            lines.append(points)
    return lines


class Layout:
    def __init__(self, path, sizes, clock_pin):
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"DEF {path}: {error}")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not units or not die:
            raise Unreadable(f"DEF {path}: no units or no rectangular die area")
        scale = float(units.group(1))
        self.die = [int(value) / scale for value in die.groups()]

        # Core from the rows
        rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+ ;", text, re.M)
        if not rows:
            raise Unreadable(f"DEF {path}: no rows")
        heights = sorted({int(row[2]) for row in rows})
        row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
        self.core = [min(int(row[1]) for row in rows) / scale, heights[0] / scale,
                     max(int(row[1]) + int(row[3]) * int(row[4]) for row in rows) / scale,
                     (heights[-1] + row_height) / scale]

        # Cells and banks
        self.cells = []
        self.banks = []
        masters = {}
        for name, master, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                section(text, "COMPONENTS", path), re.M):
            if master.startswith(SKIPPED_MASTERS):
                continue
            masters[name] = master
            if master not in sizes:
                raise Unreadable(f"DEF {path}: no LEF size for {master} ({name})")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = [int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height]
            if master == BANK_MASTER:
                self.banks.append(box)
            else:
                self.cells.append((name, unit_of(name, master), box))
        if not self.banks:
            raise Unreadable(f"DEF {path}: no {BANK_MASTER} banks")
        if not self.cells:
            raise Unreadable(f"DEF {path}: no placed standard cells")

        # Soft blockages
        self.channels = []
        blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
        if blockages:
            for x0, y0, x1, y1 in re.findall(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                             blockages.group(1)):
                self.channels.append([int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale])

        # Clock pin
        pin = re.search(rf"^\s*- {re.escape(clock_pin)} \+ NET [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                        section(text, "PINS", path), re.M)
        if not pin:
            raise Unreadable(f"DEF {path}: no placed pin {clock_pin}")
        self.clock_pin = (int(pin.group(1)) / scale, int(pin.group(2)) / scale)

        # Nets
        clock_nets = {}
        signal_nets = []
        for statement in re.split(r";\s*\n", section(text, "NETS", path)):
            head = re.match(r"\s*- (\S+)((?:[^+]|\+ (?!ROUTED|FIXED|COVER|NOSHIELD))*)", statement)
            if not head:
                continue
            connections = re.findall(r"\( (\S+) (\S+) \)", head.group(2))
            if not re.search(r"\+ USE CLOCK\b", head.group(2)):
                if len(connections) <= NEIGHBOUR_PINS:
                    signal_nets.append([cell for cell, pin in connections])
                continue
            wires = [[(x / scale, y / scale) for x, y in line] for line in route_points(statement)]
            clock_nets[head.group(1)] = (connections, wires)
        if not clock_nets:
            raise Unreadable(f"DEF {path}: no clock nets")
        if not any(wires for connections, wires in clock_nets.values()):
            raise Unreadable(f"DEF {path}: the clock nets are not routed")
        self.cells = label_logic(self.cells, signal_nets)
        self.trunk = trunk_nets(clock_nets, clock_pin, path)
        tree = tree_nets(clock_nets, self.trunk, masters)
        self.clock_wires = [wire for name in tree for wire in clock_nets[name][1]]
        self.trunk_wires = [wire for name in self.trunk for wire in clock_nets[name][1]]


def label_logic(cells, nets):
    """Synthesized logic takes the unit that most of its neighbours belong to."""
    units = {name: unit for name, unit, box in cells}
    neighbours = {}
    for net in nets:
        for cell in net:
            if cell in units and LOGIC_NAME.fullmatch(cell):
                neighbours.setdefault(cell, []).extend(other for other in net if other != cell and other in units)
    for _ in range(LOGIC_ROUNDS):
        found = {}
        for cell in sorted(neighbours):
            if units[cell] != OTHER[0]:
                continue
            votes = {}
            for other in neighbours[cell]:
                if units[other] not in (OTHER[0], CLOCK_CELLS[0], SPARES[0]):
                    votes[units[other]] = votes.get(units[other], 0) + 1
            if votes:
                found[cell] = max(sorted(votes), key=votes.get)
        units.update(found)
    return [(units[name], box) for name, unit, box in cells]


def trunk_nets(clock_nets, clock_pin, path):
    """Nets from the clock pin to the first net with more than one load."""
    nets_of_cell = {}
    for name, (connections, wires) in clock_nets.items():
        for cell, pin in connections:
            nets_of_cell.setdefault(cell, []).append(name)
    current = [name for name, (connections, wires) in clock_nets.items() if ("PIN", clock_pin) in connections]
    if len(current) != 1:
        raise Unreadable(f"DEF {path}: pin {clock_pin} is on {len(current)} clock nets")
    trunk = []
    net, driver = current[0], "PIN"
    while net not in trunk:
        loads = [cell for cell, pin in clock_nets[net][0] if cell not in (driver, "PIN")]
        if len(loads) != 1:
            break
        trunk.append(net)
        following = [name for name in nets_of_cell.get(loads[0], []) if name != net]
        if len(following) != 1:
            break
        net, driver = following[0], loads[0]
    if not trunk:
        raise Unreadable(f"DEF {path}: pin {clock_pin} has no trunk (its net branches at once)")
    return trunk


def tree_nets(clock_nets, trunk, masters):
    """Clock nets past the trunk down to the clock gates, in a fixed order."""
    nets_of_cell = {}
    for name, (connections, wires) in clock_nets.items():
        for cell, pin in connections:
            nets_of_cell.setdefault(cell, []).append(name)
    seen_nets = set(trunk)
    seen_cells = {"PIN"}
    pending = list(trunk)
    while pending:
        net = pending.pop(0)
        for cell, pin in clock_nets[net][0]:
            if cell in seen_cells:
                continue
            seen_cells.add(cell)
            if masters.get(cell, "").startswith(CLOCK_MASTERS):
                continue
            for following in nets_of_cell[cell]:
                if following not in seen_nets:
                    seen_nets.add(following)
                    pending.append(following)
    return sorted(seen_nets - set(trunk))


def legend_items():
    items = [(BANK[0], BANK[1], "box")]
    items += [(label, colour, "box") for label, colour, prefixes in UNITS]
    items += [(CLOCK_CELLS[0], CLOCK_CELLS[1], "box"), (SPARES[0], SPARES[1], "box"), (OTHER[0], OTHER[1], "box"),
              (CHANNEL[0], CHANNEL[1], "outline"), (CLOCK_WIRE[0], CLOCK_WIRE[1], "line"),
              (TRUNK[0], TRUNK[1], "trunk")]
    return items


def plan(layouts, height):
    """Pixels per micron, panel width and legend rows that fit the height."""
    die_width = max(layout.die[2] - layout.die[0] for layout in layouts)
    die_height = max(layout.die[3] - layout.die[1] for layout in layouts)
    count = len(legend_items())
    rows = count
    for _ in range(3):
        legend_height = rows * LEGEND_ROW + MARGIN
        pixels = (height - TITLE_HEIGHT - legend_height - 2 * MARGIN) / die_height
        panel_width = int(round(die_width * pixels))
        width = len(layouts) * panel_width + (len(layouts) - 1) * GAP + 2 * MARGIN
        columns = max(1, (width - 2 * MARGIN) // LEGEND_COLUMN)
        rows = -(-count // columns)
    return pixels, panel_width, width, rows


def draw_panel(draw, layout, title, left, top, pixels, font):
    bottom = top + (layout.die[3] - layout.die[1]) * pixels

    def point(x, y):
        return (left + (x - layout.die[0]) * pixels, bottom - (y - layout.die[1]) * pixels)

    def box(rectangle):
        x0, y0 = point(rectangle[0], rectangle[3])
        x1, y1 = point(rectangle[2], rectangle[1])
        return [round(x0), round(y0), max(round(x0), round(x1) - 1), max(round(y0), round(y1) - 1)]

    # Title and outlines
    title_width = draw.textlength(title, font=font)
    die_box = box(layout.die)
    draw.text(((die_box[0] + die_box[2] - title_width) / 2, top - TITLE_HEIGHT + 4), title, fill=TEXT, font=font)
    draw.rectangle(die_box, outline=OUTLINE)
    draw.rectangle(box(layout.core), outline=CORE)

    # Cells by group
    colours = {label: colour for label, colour, prefixes in UNITS}
    colours[OTHER[0]] = OTHER[1]
    colours[CLOCK_CELLS[0]] = CLOCK_CELLS[1]
    colours[SPARES[0]] = SPARES[1]
    for label in [OTHER[0]] + [unit[0] for unit in UNITS] + [CLOCK_CELLS[0], SPARES[0]]:
        for group, rectangle in layout.cells:
            if group == label:
                draw.rectangle(box(rectangle), fill=colours[label])

    # Channels and banks
    for rectangle in layout.channels:
        draw.rectangle(box(rectangle), outline=CHANNEL[1])
    for rectangle in layout.banks:
        draw.rectangle(box(rectangle), fill=BANK[1], outline=OUTLINE)

    # Clock tree and trunk
    for wire in layout.clock_wires:
        draw.line([point(x, y) for x, y in wire], fill=CLOCK_WIRE[1], width=1)
    for wire in layout.trunk_wires:
        draw.line([point(x, y) for x, y in wire], fill=TRUNK[1], width=5, joint="curve")
    x, y = point(*layout.clock_pin)
    draw.ellipse([x - 4, y - 4, x + 4, y + 4], fill=TRUNK[1])


def draw_legend(draw, left, top, rows, font):
    for index, (label, colour, kind) in enumerate(legend_items()):
        x = left + (index // rows) * LEGEND_COLUMN
        y = top + (index % rows) * LEGEND_ROW
        if kind == "box":
            draw.rectangle([x, y + 3, x + 14, y + 13], fill=colour, outline=OUTLINE if label == BANK[0] else None)
        elif kind == "outline":
            draw.rectangle([x, y + 3, x + 14, y + 13], outline=colour)
        else:
            draw.line([x, y + 8, x + 14, y + 8], fill=colour, width=5 if kind == "trunk" else 1)
        draw.text((x + 20, y), label, fill=TEXT, font=font)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("panels", nargs="+", metavar="TITLE=DEF", help="one to three layouts, each titled")
    parser.add_argument("--height", type=int, default=900, help="picture height in pixels")
    parser.add_argument("--clock", default="clk", help="clock pin at the root of the trunk")
    args = parser.parse_args()
    if len(args.panels) > 3:
        parser.error("at most three layouts")
    panels = []
    for panel in args.panels:
        title, separator, path = panel.partition("=")
        if not separator or not title or not path:
            parser.error(f"'{panel}' is not TITLE=DEF")
        panels.append((title, path))

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    lefs.append(os.path.join(platform, f"{BANK_MASTER}.lef"))
    try:
        sizes = read_sizes(lefs)
        layouts = [Layout(path, sizes, args.clock) for title, path in panels]
    except Unreadable as error:
        print(f"layout_picture: {error}", file=sys.stderr)
        return 1

    # Canvas
    pixels, panel_width, width, rows = plan(layouts, args.height)
    image = Image.new("RGB", (width, args.height), BACKGROUND)
    draw = ImageDraw.Draw(image)
    font = ImageFont.load_default(size=14)
    for index, ((title, path), layout) in enumerate(zip(panels, layouts)):
        left = MARGIN + index * (panel_width + GAP)
        draw_panel(draw, layout, title, left, MARGIN + TITLE_HEIGHT, pixels, font)
    panel_bottom = MARGIN + TITLE_HEIGHT + max(layout.die[3] - layout.die[1] for layout in layouts) * pixels
    draw_legend(draw, MARGIN, round(panel_bottom) + MARGIN, rows, font)

    # Every pixel is mapped to the colours drawn (and two greys for the edges of the
    # letters), because median-cut quantizing merged the unit colours.
    colours = [BACKGROUND, OUTLINE, CORE, TEXT, OTHER[1], CLOCK_CELLS[1], SPARES[1], BANK[1], CHANNEL[1], CLOCK_WIRE[1],
               TRUNK[1], (100, 100, 100), (225, 225, 225)] + [unit[1] for unit in UNITS]
    palette = Image.new("P", (1, 1))
    palette.putpalette([value for colour in colours for value in colour] + [255, 255, 255] * (256 - len(colours)))
    image.quantize(palette=palette, dither=Image.Dither.NONE).save(args.output, optimize=True)
    for layout, (title, path) in zip(layouts, panels):
        print(f"{title}: {len(layout.banks)} banks, {len(layout.cells)} cells, "
              f"{len(layout.clock_wires)} clock wires, trunk {' '.join(layout.trunk)}")
    print(f"{args.output}: {width} x {args.height} px, {os.path.getsize(args.output)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
