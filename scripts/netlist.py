"""Readers of the flat gate-level netlist and of the DEF, for the layout checks."""

import re


class Unreadable(Exception):
    pass


# Output pins of the kit's cells and of the bank macro
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rdata_out"}


class Design:
    """Instances as name -> (master, {pin: net}), with the ports' nets."""

    def __init__(self):
        self.instances = {}
        self.port_nets = {}
        self.loads = {}

    def index(self):
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    self.loads.setdefault(net, []).append((name, pin))

    def net_of(self, instance, pin):
        return self.instances[instance][1].get(pin)


def read_verilog(path, top="quire_sb"):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(rf"^\s*module\s+{top}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        raise Unreadable(f"netlist {path}: no module {top}")
    design = Design()
    aliases = {}

    for statement in statements(module.group(1)):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            declared = re.match(r"\w+\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            for name in declared.group(3).split(","):
                name = name.strip()
                if declared.group(1) is None:
                    design.port_nets[name] = name
                else:
                    high, low = int(declared.group(1)), int(declared.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        design.port_nets[f"{name}[{bit}]"] = f"{name}[{bit}]"
            continue
        if head in ("wire", "reg", "supply0", "supply1") or statement.startswith(("(", "`", "module")):
            continue
        if head == "assign":
            sides = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not sides:
                raise Unreadable(f"netlist {path}: unread assignment '{statement[:80]}'")
            aliases[normal(sides.group(1))] = normal(sides.group(2))
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise Unreadable(f"netlist {path}: unread statement '{statement[:80]}'")
        master, name, body = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            net = normal(net)
            if net:
                pins[pin] = net
        design.instances[normal(name)] = (master, pins)
    if not design.instances:
        raise Unreadable(f"netlist {path}: no instances")

    # An assignment joins two names of one net.
    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    for name, (master, pins) in design.instances.items():
        for pin in pins:
            pins[pin] = resolve(pins[pin])
    design.port_nets = {port: resolve(port) for port in design.port_nets}
    design.index()
    return design


def statements(text):
    """Split at semicolons, but not inside an escaped name, which ends at white space."""
    start = 0
    for match in re.finditer(r"\\\S+|;", text):
        if match.group() == ";":
            yield text[start:match.start()]
            start = match.end()
    yield text[start:]


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def def_section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise Unreadable(f"DEF {path} has no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    """Components and the connections of every net, without the wiring."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error}")
    design = Design()
    count, components = def_section(text, "COMPONENTS", path)
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", components, re.M):
        design.instances[normal(name)] = (master, {})
    if count == 0 or len(design.instances) != count:
        raise Unreadable(f"DEF {path}: {len(design.instances)} components read, {count} declared")
    count, nets = def_section(text, "NETS", path)
    read = 0
    for block in re.split(r"^\s*- ", nets, flags=re.M)[1:]:
        read += 1
        name = normal(block.split(None, 1)[0])
        head = re.split(r"\s\+\s", block, maxsplit=1)[0]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if instance == "PIN":
                design.port_nets[normal(pin)] = name
                continue
            instance = normal(instance)
            if instance not in design.instances:
                raise Unreadable(f"DEF {path}: net {name} names no component {instance}")
            design.instances[instance][1][pin] = name
    if read != count:
        raise Unreadable(f"DEF {path}: {read} nets read, {count} declared")
    design.index()
    return design


def read_design(path):
    if path.endswith(".def"):
        return read_def(path)
    if path.endswith((".v", ".sv")):
        return read_verilog(path)
    raise Unreadable(f"{path}: neither a DEF nor a Verilog netlist")
