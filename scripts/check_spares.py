import argparse
import math
import os
import re
import sys
import time
from collections import defaultdict

# SPARE ISLAND
# Every island k holds exactly one instance spare_<k>_<kind> of each kind below.
MIX = {
    "tie": "sky130_fd_sc_hd__conb_1",
    "inv_0": "sky130_fd_sc_hd__inv_2",
    "inv_1": "sky130_fd_sc_hd__inv_2",
    "nand_0": "sky130_fd_sc_hd__nand2_2",
    "nand_1": "sky130_fd_sc_hd__nand2_2",
    "nor_0": "sky130_fd_sc_hd__nor2_2",
    "nor_1": "sky130_fd_sc_hd__nor2_2",
    "aoi": "sky130_fd_sc_hd__a21oi_2",
    "oai": "sky130_fd_sc_hd__o21ai_2",
    "mux": "sky130_fd_sc_hd__mux2_2",
    "buf": "sky130_fd_sc_hd__buf_4",
    "flop": "sky130_fd_sc_hd__sdfrtp_1",
}
TIE = "tie"
FLOP = "flop"
SPARE_NAME = re.compile(r"spare_([0-9]+)_(.+)$")

# CELL CLASSES
LEFT_OUT = re.compile(r"__(tap|fill|decap|lpflow_decapkapwr)")
NOT_LOGIC = re.compile(r"__(conb_1$|diode)")
TIE_CELL = re.compile(r"__conb_1$")
CLOCK_DRIVER = re.compile(r"__(clkbuf|clkinv|clkinvlp|clkdlybuf4s[0-9]+)_[0-9]+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_")
REPEATER = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|"
                      r"inv|clkinv|clkinvlp|bufinv)_[0-9]+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$")
FLIP_FLOP = re.compile(r"__s?e?df\w*_[0-9]+$")
LOCKUP_LATCH = re.compile(r"__dl(x|rt)\w*_[0-9]+$")
FLOP_OUTPUTS = ("Q", "Q_N")

# PORTS
# Spare flops take their clock from clk_core unless --clock names the clock ports allowed.
CLOCK_PORTS = ("clk_core",)
SCAN_ENABLE_PORT = "scan_en"
SCAN_IN_PORT = re.compile(r"scan_in(\[[0-9]+\])?$")
SCAN_OUT_PORT = re.compile(r"scan_out(\[([0-9]+)\])?$")

SHOWN = 4   # faults named on a line


class CannotRun(Exception):
    pass


class Macro:
    def __init__(self, width, height, kind, subclass, pins):
        self.width = width
        self.height = height
        self.kind = kind
        self.subclass = subclass
        self.pins = pins   # name -> (direction, use)

    def inputs(self):
        return [name for name, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def outputs(self):
        return [name for name, (direction, use) in self.pins.items()
                if direction == "OUTPUT" and use not in ("POWER", "GROUND")]


# LEF
def read_macros(paths):
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error}")
        found = 0
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)(\s+\w+)?\s*;", body, re.M)
            if not size or not kind:
                raise CannotRun(f"{path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin[2], re.M)
                use = re.search(r"^\s*USE\s+(\w+)", pin[2], re.M)
                pins[pin[1]] = (direction[1] if direction else "INPUT", use[1] if use else "SIGNAL")
            macros[name] = Macro(float(size[1]), float(size[2]), kind[1], (kind[2] or "").strip(), pins)
            found += 1
        if not found:
            raise CannotRun(f"{path} holds no MACRO")
    return macros


# DEF
SECTION = re.compile(r"([A-Z]+)\s+[0-9]+\s*;$")
TOP_STATEMENT = re.compile(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|TECHNOLOGY|NAMESCASESENSITIVE|"
                           r"HISTORY|DIEAREA|ROW|TRACKS|GCELLGRID)\b.*;$")
COMPONENT = re.compile(r"- (\S+) (\S+)((?: \+ [A-Z]+[^+;]*)*) ;$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?[0-9]+) (-?[0-9]+) \) (N|S|E|W|FN|FS|FE|FW)\b")
PIN_STATEMENT = re.compile(r"- (\S+)(.*);$")
CONNECTIONS = re.compile(r"((?:\(\s*\S+\s+\S+(?:\s+\+\s*SYNTHESIZED)?\s*\)\s*)*)(.*)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)")


class Layout:
    def __init__(self):
        self.units = None
        self.components = {}   # name -> (master, status, x, y, orient)
        self.ports = {}        # name -> direction
        self.net_pins = {}     # net -> [(instance, pin)]
        self.net_ports = {}    # net -> [port]
        self.pin_net = {}      # (instance, pin) -> net
        self.sections = set()


def statements(lines, section, path):
    """Yield (line number, text) of each statement of a section, joined over its lines."""
    parts = []
    start = 0
    for number, line in lines:
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if text == f"END {section}":
            if parts:
                raise CannotRun(f"{path}, line {start}: statement in {section} does not end with ';'")
            return
        if not parts:
            if not text.startswith("- "):
                raise CannotRun(f"{path}, line {number} is not understood: {text[:80]!r}")
            start = number
        elif text.startswith("- "):
            raise CannotRun(f"{path}, line {start}: statement in {section} does not end with ';'")
        parts.append(text)
        if text.endswith(";"):
            yield start, " ".join(parts)
            parts = []
    raise CannotRun(f"{path} has no END {section}")


def read_components(layout, lines, declared, path):
    for number, text in statements(lines, "COMPONENTS", path):
        match = COMPONENT.match(text)
        if not match:
            raise CannotRun(f"{path}, line {number} is not understood: {text[:80]!r}")
        name, master, attributes = match.groups()
        place = PLACEMENT.search(attributes)
        if place:
            layout.components[name] = (master, place[1], int(place[2]), int(place[3]), place[4])
        else:
            layout.components[name] = (master, "UNPLACED", None, None, None)
    if len(layout.components) != declared:
        raise CannotRun(f"{path} declares {declared} components and lists {len(layout.components)}")


def read_pins(layout, lines, declared, path):
    for number, text in statements(lines, "PINS", path):
        match = PIN_STATEMENT.match(text)
        if not match:
            raise CannotRun(f"{path}, line {number} is not understood: {text[:80]!r}")
        direction = re.search(r"\+ DIRECTION (\w+)", match[2])
        layout.ports[match[1]] = direction[1] if direction else "INPUT"
    if len(layout.ports) != declared:
        raise CannotRun(f"{path} declares {declared} pins and lists {len(layout.ports)}")


def read_nets(layout, lines, declared, path):
    # Wiring after the first '+' of a net is skipped line by line without a look inside, because a
    # routed DEF holds millions of such lines.
    name = None
    wiring = False
    count = 0
    for number, line in lines:
        text = line.strip()
        if wiring:
            if text.startswith("- "):
                raise CannotRun(f"{path}, line {number}: net {name} does not end with ';'")
            if text.endswith(";"):
                name = None
                wiring = False
            continue
        if not text or text.startswith("#"):
            continue
        if name is None:
            if text == "END NETS":
                if count != declared:
                    raise CannotRun(f"{path} declares {declared} nets and lists {count}")
                return
            if not text.startswith("- "):
                raise CannotRun(f"{path}, line {number} is not understood: {text[:80]!r}")
            fields = text[2:].split(None, 1)
            name = fields[0]
            text = fields[1] if len(fields) > 1 else ""
            if name in layout.net_pins:
                raise CannotRun(f"{path}, line {number}: net {name} is listed twice")
            layout.net_pins[name] = []
            layout.net_ports[name] = []
            count += 1
        match = CONNECTIONS.match(text)
        for instance, pin in CONNECTION.findall(match[1]):
            if instance == "PIN":
                layout.net_ports[name].append(pin)
            else:
                layout.net_pins[name].append((instance, pin))
                if (instance, pin) in layout.pin_net:
                    raise CannotRun(f"{path}, line {number}: pin {instance} {pin} is on two nets")
                layout.pin_net[(instance, pin)] = name
        rest = match[2].strip()
        if rest == ";":
            name = None
        elif rest.startswith("+"):
            if rest.endswith(";"):
                name = None
            else:
                wiring = True
        elif rest:
            raise CannotRun(f"{path}, line {number} is not understood: {line.strip()[:80]!r}")
    raise CannotRun(f"{path} has no END NETS")


def skip_section(lines, section, path):
    for _, line in lines:
        if line.strip() == f"END {section}":
            return
    raise CannotRun(f"{path} has no END {section}")


def read_layout(path):
    layout = Layout()
    try:
        stream = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    with stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if text == "END DESIGN":
                break
            section = SECTION.match(text)
            if section:
                kind = section[1]
                declared = int(text.split()[1])
                if kind in layout.sections:
                    raise CannotRun(f"{path} has two {kind} sections")
                layout.sections.add(kind)
                if kind == "COMPONENTS":
                    read_components(layout, lines, declared, path)
                elif kind == "PINS":
                    read_pins(layout, lines, declared, path)
                elif kind == "NETS":
                    read_nets(layout, lines, declared, path)
                else:
                    skip_section(lines, kind, path)
            elif text == "PROPERTYDEFINITIONS":
                skip_section(lines, text, path)
            elif text.startswith("UNITS "):
                units = re.fullmatch(r"UNITS DISTANCE MICRONS ([0-9]+) ;", text)
                if not units:
                    raise CannotRun(f"{path}, line {number} is not understood: {text[:80]!r}")
                layout.units = int(units[1])
            elif not TOP_STATEMENT.match(text):
                raise CannotRun(f"{path}, line {number} is not understood: {text[:80]!r}")
        else:
            raise CannotRun(f"{path} has no END DESIGN")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in layout.sections:
            raise CannotRun(f"{path} has no {needed} section")
    if not layout.units:
        raise CannotRun(f"{path} has no UNITS DISTANCE MICRONS")
    return layout


def check_references(layout, macros, path):
    unknown = sorted({master for master, *_ in layout.components.values() if master not in macros})
    if unknown:
        raise CannotRun(f"{plural(len(unknown), 'master')} in no LEF: {', '.join(unknown[:SHOWN])}")
    for (instance, pin), net in layout.pin_net.items():
        component = layout.components.get(instance)
        if component is None:
            raise CannotRun(f"{path}: net {net} names instance {instance}, which COMPONENTS lacks")
        if pin not in macros[component[0]].pins:
            raise CannotRun(f"{path}: net {net} names pin {pin} of {instance}, which {component[0]} lacks")
    for net, ports in layout.net_ports.items():
        for port in ports:
            if port not in layout.ports:
                raise CannotRun(f"{path}: net {net} names port {port}, which PINS lacks")


# CONNECTIVITY
class Netlist:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros

    def master(self, instance):
        return self.layout.components[instance][0]

    def net(self, instance, pin):
        return self.layout.pin_net.get((instance, pin))

    def direction(self, instance, pin):
        return self.macros[self.master(instance)].pins[pin][0]

    def drivers(self, net):
        found = [(instance, pin) for instance, pin in self.layout.net_pins[net]
                 if self.direction(instance, pin) == "OUTPUT"]
        found += [("PIN", port) for port in self.layout.net_ports[net] if self.layout.ports[port] == "INPUT"]
        return found

    def driver(self, net):
        drivers = self.drivers(net)
        return drivers[0] if len(drivers) == 1 else None

    def others(self, net, instance, pin):
        pins = [f"{other} {other_pin}" for other, other_pin in self.layout.net_pins[net]
                if (other, other_pin) != (instance, pin)]
        return pins + [f"port {port}" for port in self.layout.net_ports[net]]

    def loads(self, net):
        pins = [(instance, pin) for instance, pin in self.layout.net_pins[net]
                if self.direction(instance, pin) == "INPUT"]
        pins += [("PIN", port) for port in self.layout.net_ports[net] if self.layout.ports[port] == "OUTPUT"]
        return pins

    def is_tie(self, net):
        return any(instance != "PIN" and TIE_CELL.search(self.master(instance)) for instance, _ in self.drivers(net))

    def describe(self, driver):
        instance, pin = driver
        return f"port {pin}" if instance == "PIN" else f"{instance} {pin} ({self.master(instance).split('__')[-1]})"

    def source(self, net):
        """The driver of net behind any buffers and inverters, and the number of inversions on the way."""
        inversions = 0
        for _ in range(1000):
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, inversions
            instance, pin = drivers[0]
            if instance == "PIN" or not REPEATER.search(self.master(instance)):
                return drivers[0], inversions
            inversions += bool(INVERTER.search(self.master(instance)))
            inputs = self.macros[self.master(instance)].inputs()
            net = self.net(instance, inputs[0]) if len(inputs) == 1 else None
            if net is None:
                return None, inversions
        return None, inversions

    def chain_ends(self):
        """The scan_out ports by chain number, each with the flop behind its buffers and inverters, if any."""
        ends = {}
        for net, ports in self.layout.net_ports.items():
            for port in ports:
                match = SCAN_OUT_PORT.match(port)
                if not match:
                    continue
                origin, _ = self.source(net)
                last = None
                if origin and origin[0] != "PIN" and FLIP_FLOP.search(self.master(origin[0])) and origin[1] in FLOP_OUTPUTS:
                    last = origin[0]
                ends[int(match[2] or 0)] = (port, last)
        return ends


# GEOMETRY
def centre(layout, macros, instance):
    master, _, x, y, orient = layout.components[instance]
    width, height = macros[master].width, macros[master].height
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / layout.units + width / 2, y / layout.units + height / 2


def distance_between(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def nearest_island(point, buckets, centroids, step):
    """Nearest centroid to point, from the 3 x 3 grid buckets around it when one lies within step."""
    column, row = int(point[0] // step), int(point[1] // step)
    best = (float("inf"), None)
    for i in (column - 1, column, column + 1):
        for j in (row - 1, row, row + 1):
            for island in buckets.get((i, j), ()):
                distance = distance_between(point, centroids[island])
                if distance < best[0]:
                    best = (distance, island)
    if best[0] <= step:
        return best
    # Beyond step the bucket search is not exact, and the cell fails anyway, so every island is tried.
    return min((distance_between(point, centroid), island) for island, centroid in centroids.items())


# REPORT
def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def verdict(name, faults, summary):
    if faults:
        shown = ", ".join(faults[:SHOWN]) + (f", and {len(faults) - SHOWN} more" if len(faults) > SHOWN else "")
        print(f"FAIL  spares: {name}, {plural(len(faults), 'fault')}: {shown}")
        return False
    print(f"PASS  spares: {summary}")
    return True


def read_chains(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    chains = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"chain ([0-9]+) flops ([0-9]+) lockups ([0-9]+) clocks (\S+)", line.strip())
        if not match:
            raise CannotRun(f"{path}, line {number} is not understood: {line[:80]!r}")
        chains.append(int(match[1]))
    if not chains:
        raise CannotRun(f"{path} lists no chain")
    if sorted(chains) != list(range(len(chains))):
        raise CannotRun(f"{path} does not number its chains 0 to {len(chains) - 1}")
    return chains


def read_used(path):
    """The spare pins that a change list connects: instance -> {pin: net}, from its connect rows."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    used = defaultdict(dict)
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("untie", "cut", "connect"):
            raise CannotRun(f"{path}, line {number} is not understood: {line[:80]!r}")
        action, instance, pin, net = fields
        if action == "connect" and SPARE_NAME.match(instance):
            used[instance][pin] = net
    if not used:
        raise CannotRun(f"{path} connects no spare cell")
    return used


def def_name(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append",
                        help="LEF with the cells' sizes and pins; default the SC_LEF and SRAM_LEF of the environment")
    parser.add_argument("--distance", type=float, required=True,
                        help="largest Euclidean distance in um from a logic cell to the nearest island centroid")
    parser.add_argument("--chains", help="scan chain report of the flow, to trace each chain's last flop")
    parser.add_argument("--share-min", type=float, default=0.015)
    parser.add_argument("--share-max", type=float, default=0.025)
    parser.add_argument("--island-radius", type=float, default=25.0)
    parser.add_argument("--used", help="change list (tab-separated) whose connect rows name the spare pins in use")
    parser.add_argument("--clock", action="append",
                        help="clock port from which a spare flop may be clocked (repeat); default clk_core")
    parser.add_argument("def_file")
    args = parser.parse_args()

    lefs = args.lef or [os.environ.get(name, "") for name in ("SC_LEF", "SRAM_LEF")]
    start = time.time()
    try:
        if not all(lefs):
            raise CannotRun("no LEF given, and SC_LEF or SRAM_LEF is unset")
        if args.distance <= 0 or args.island_radius <= 0 or not 0 <= args.share_min <= args.share_max:
            raise CannotRun("the distance and radius must be positive and the share bounds in order")
        macros = read_macros(lefs)
        layout = read_layout(args.def_file)
        check_references(layout, macros, args.def_file)
        chains = read_chains(args.chains) if args.chains else None
        used = read_used(args.used) if args.used else {}
    except CannotRun as error:
        print(f"FAIL  spares: cannot read the layout: {error}")
        return 2
    print(f"layout {args.def_file}: {len(layout.components):,} components, {len(layout.net_pins):,} nets, "
          f"read in {time.time() - start:.1f} s")
    print("distances are Euclidean, between cell centres")
    netlist = Netlist(layout, macros)
    results = []

    # ISLANDS AND MIX
    islands = defaultdict(dict)
    faults = []
    for name, (master, *_) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match[2] not in MIX:
            faults.append(f"{name} is no kind of spare cell")
            continue
        islands[int(match[1])][match[2]] = name
        if master != MIX[match[2]]:
            faults.append(f"{name} is {master}, not {MIX[match[2]]}")
    if not islands:
        print(f"FAIL  spares: no spare cells in {args.def_file} (no component named spare_<k>_<kind>)")
        return 1
    count = max(islands) + 1
    for island in range(count):
        if island not in islands:
            faults.append(f"island {island} is missing")
            continue
        for kind in MIX:
            if kind not in islands[island]:
                faults.append(f"island {island} lacks its {kind} ({MIX[kind]})")
    kinds = defaultdict(int)
    for master in MIX.values():
        kinds[master.split("__")[-1]] += 1
    mix = ", ".join(master if number == 1 else f"{number} {master}" for master, number in kinds.items())
    results.append(verdict("islands", faults, f"{plural(count, 'island')} of {len(MIX)} cells each ({mix})"))
    spares = {name: island for island, members in islands.items() for name in members.values()}

    # PLACEMENT
    unplaced = sorted(name for name in spares if layout.components[name][1] not in ("PLACED", "FIXED"))
    results.append(verdict("placement", [f"{name} is {layout.components[name][1]}" for name in unplaced],
                           f"all {len(spares)} spare cells are PLACED or FIXED"))

    # TIES
    tie_nets = {}
    input_faults = []
    for island, members in sorted(islands.items()):
        tie = members.get(TIE)
        nets = {}
        if tie and layout.components[tie][0] == MIX[TIE]:
            for pin in ("HI", "LO"):
                net = netlist.net(tie, pin)
                if net is None:
                    continue
                nets[pin] = net
                others = [netlist.describe(driver) for driver in netlist.drivers(net) if driver != (tie, pin)]
                if others:
                    input_faults.append(f"tie net {net} is also driven by {', '.join(others)}")
        tie_nets[island] = nets

    # GATE INPUTS AND OUTPUTS
    # With a change list, a pin that it connects must be on the listed net, and every other spare
    # pin as before: inputs tied to the island's own conb_1 and outputs open.
    output_faults = []
    used_faults = []
    checked = 0
    listed_pins = 0
    unknown = sorted(name for name in used if name not in spares)
    used_faults += [f"the change list names {name}, which is no spare cell of the layout" for name in unknown]

    def listed_pin(name, pin, own):
        net = netlist.net(name, pin)
        wanted = used[name][pin]
        if net is not None and def_name(net) == wanted:
            return
        if net in own:
            used_faults.append(f"{name} {pin} is left on its tie {net}, where the change list connects {wanted}")
        else:
            used_faults.append(f"{name} {pin} is on {net or 'no net'}, where the change list connects {wanted}")

    for island, members in sorted(islands.items()):
        own = set(tie_nets[island].values())
        for kind, name in sorted(members.items()):
            master = layout.components[name][0]
            if kind in (TIE, FLOP) or master != MIX[kind]:
                continue
            for pin in macros[master].inputs():
                checked += 1
                net = netlist.net(name, pin)
                if pin in used.get(name, {}):
                    listed_pins += 1
                    listed_pin(name, pin, own)
                elif net is None:
                    input_faults.append(f"{name} {pin} is on no net")
                elif net not in own:
                    unnamed = ", which the change list does not name" if args.used else ""
                    input_faults.append(f"{name} {pin} is on {net}, not a tie net of island {island}{unnamed}")
            for pin in macros[master].outputs():
                net = netlist.net(name, pin)
                if pin in used.get(name, {}):
                    listed_pins += 1
                    listed_pin(name, pin, own)
                    if net is not None and not netlist.loads(net):
                        used_faults.append(f"{name} {pin} drives nothing on {net}")
                    continue
                others = netlist.others(net, name, pin) if net else []
                if others:
                    unnamed = ", which the change list does not name" if args.used else ""
                    output_faults.append(f"{name} {pin} drives {', '.join(others[:2])}{unnamed}")
    for name, pins in sorted(used.items()):
        if name in spares and spares[name] in islands and name.endswith("_" + FLOP):
            own = set(tie_nets[spares[name]].values())
            for pin in pins:
                listed_pin(name, pin, own)
                listed_pins += 1
    unused = checked - sum(len([p for p in used.get(n, {}) if p in macros[layout.components[n][0]].inputs()])
                           for n in used if n in spares and not n.endswith("_" + FLOP))
    results.append(verdict("gate inputs", input_faults,
                           f"gate inputs, all {unused} that no change list connects tied to their own island's conb_1 HI or LO"))
    results.append(verdict("gate outputs", output_faults, "gate outputs, all open but those the change list connects"))
    if args.used:
        names = sorted(name for name in used if name in spares)
        results.append(verdict("used cells", used_faults,
                               f"used cells, {plural(len(names), 'spare cell')} of the change list with "
                               f"{plural(listed_pins, 'pin')} on the listed nets ({', '.join(names)})"))

    # FLOPS
    flop_faults = []
    clock_ports = tuple(args.clock or CLOCK_PORTS)
    clock_pins = {("PIN", port) for port in clock_ports}
    clock_names = " or ".join(clock_ports)
    flop_clocks = defaultdict(int)
    flops = {members[FLOP]: island for island, members in islands.items()
             if FLOP in members and layout.components[members[FLOP]][0] == MIX[FLOP]}
    for flop, island in sorted(flops.items()):
        own = tie_nets[island]
        net = netlist.net(flop, "D")
        if "D" not in used.get(flop, {}) and (net is None or net not in own.values()):
            flop_faults.append(f"{flop} D is on {net or 'no net'}, not a tie net of island {island}")
        net = netlist.net(flop, "RESET_B")
        if "RESET_B" not in used.get(flop, {}) and (net is None or net != own.get("HI")):
            flop_faults.append(f"{flop} RESET_B is on {net or 'no net'}, not the HI net of island {island}")

        for pin in ("CLK", "SCE", "SCD"):
            net = netlist.net(flop, pin)
            if net is None:
                flop_faults.append(f"{flop} {pin} is on no net")
                continue
            if netlist.is_tie(net):
                flop_faults.append(f"{flop} {pin} is on tie net {net}")
                continue
            drivers = netlist.drivers(net)
            if len(drivers) != 1:
                flop_faults.append(f"{flop} {pin} net {net} has {len(drivers)} drivers")
                continue
            driver = drivers[0]
            master = "" if driver[0] == "PIN" else netlist.master(driver[0])
            origin, inversions = netlist.source(net)
            origin_master = "" if origin is None or origin[0] == "PIN" else netlist.master(origin[0])
            path = netlist.describe(driver) + (f" from {netlist.describe(origin)}" if origin and origin != driver else "")

            if pin == "CLK":
                if CLOCK_GATE.search(master) or CLOCK_GATE.search(origin_master):
                    flop_faults.append(f"{flop} CLK is gated, driven by {path}")
                elif driver not in clock_pins and not CLOCK_DRIVER.search(master):
                    flop_faults.append(f"{flop} CLK is driven by {netlist.describe(driver)}, not a clock buffer or {clock_names}")
                elif origin not in clock_pins or inversions % 2:
                    flop_faults.append(f"{flop} CLK does not come from {clock_names} uninverted, driven by {path}")
                else:
                    flop_clocks[origin[1]] += 1

            elif pin == "SCE":
                if driver != ("PIN", SCAN_ENABLE_PORT) and not REPEATER.search(master):
                    flop_faults.append(f"{flop} SCE is driven by {netlist.describe(driver)}, not the scan-enable tree")
                elif origin != ("PIN", SCAN_ENABLE_PORT) or inversions % 2:
                    flop_faults.append(f"{flop} SCE does not come from {SCAN_ENABLE_PORT} uninverted, driven by {path}")

            else:
                if origin is None:
                    good = False
                elif origin[0] == "PIN":
                    good = bool(SCAN_IN_PORT.match(origin[1]))
                else:
                    good = (origin[0] != flop and origin[1] in FLOP_OUTPUTS
                            and (FLIP_FLOP.search(origin_master) or LOCKUP_LATCH.search(origin_master)))
                if not good or inversions % 2:
                    flop_faults.append(f"{flop} SCD is driven by {path}, not a scan path")

        net = netlist.net(flop, "Q")
        if net is None or not netlist.loads(net):
            flop_faults.append(f"{flop} Q has no load, so the flop is not in a chain")
    clocked = ", ".join(f"{count} on {port}" for port, count in sorted(flop_clocks.items()))
    results.append(verdict("flops", flop_faults, f"flops, {plural(len(flops), 'spare flop')} with D and RESET_B tied "
                                                 "or as the change list connects them, CLK, SCE and SCD on clock and "
                                                 f"scan nets, Q loaded ({clocked})"))

    # CHAIN ENDS
    # A chain's last flop is found from its scan_out port back through buffers, inverters and delay
    # cells, because timing repair puts long chains of them between the two.
    ends = netlist.chain_ends()
    chain_faults = [f"{last} ends chain {chain} at {port}"
                    for chain, (port, last) in sorted(ends.items()) if last in spares]
    if chains is None:
        summary = f"chain ends, no spare flop behind {plural(len(ends), 'scan_out port')} (no chain report given)"
    else:
        if sorted(ends) != chains:
            chain_faults.append(f"the report lists {plural(len(chains), 'chain')} "
                                f"and the layout has {plural(len(ends), 'scan_out port')}")
        for chain in chains:
            port, last = ends.get(chain, (None, None))
            if port and last is None:
                chain_faults.append(f"chain {chain}: no flop found behind {port}")
        summary = f"chain ends, {plural(len(chains), 'chain')} of the report, none ending on a spare flop"
    results.append(verdict("chain ends", chain_faults, summary))

    # SHARE
    spare_area = sum(macros[layout.components[name][0]].width * macros[layout.components[name][0]].height
                     for name in spares)
    cell_area = 0.0
    logic = []
    for name, (master, *_) in layout.components.items():
        macro = macros[master]
        if name in spares or macro.kind != "CORE" or macro.subclass in ("SPACER", "WELLTAP") or LEFT_OUT.search(master):
            continue
        cell_area += macro.width * macro.height
        if not NOT_LOGIC.search(master):
            logic.append(name)
    if cell_area == 0:
        results.append(verdict("share", [f"{args.def_file} holds no standard cells but the spares"], ""))
    else:
        share = spare_area / cell_area
        faults = []
        if share < args.share_min:
            faults.append(f"share {100 * share:.2f}% of the standard-cell area is under the minimum {100 * args.share_min:.2f}%")
        elif share > args.share_max:
            faults.append(f"share {100 * share:.2f}% of the standard-cell area is over the maximum {100 * args.share_max:.2f}%")
        results.append(verdict("share", faults,
                               f"share {100 * share:.2f}% of the standard-cell area ({spare_area:,.1f} of {cell_area:,.1f} um2, "
                               f"limits {100 * args.share_min:.2f}% to {100 * args.share_max:.2f}%)"))

    # ISLAND SPREAD
    centroids = {}
    spread_faults = []
    worst = (0.0, None)
    for island, members in sorted(islands.items()):
        placed = [name for name in members.values() if name not in unplaced]
        if len(placed) != len(members):
            spread_faults.append(f"island {island} is not judged, {plural(len(members) - len(placed), 'cell')} unplaced")
            continue
        centres = {name: centre(layout, macros, name) for name in placed}
        centroid = (sum(x for x, _ in centres.values()) / len(centres), sum(y for _, y in centres.values()) / len(centres))
        centroids[island] = centroid
        for name, point in sorted(centres.items()):
            distance = distance_between(point, centroid)
            if distance > worst[0]:
                worst = (distance, name)
            if distance > args.island_radius:
                spread_faults.append(f"{name} is {distance:.1f} um from the centroid of island {island}")
    results.append(verdict("island spread", spread_faults,
                           f"island spread {worst[0]:.1f} um at most ({worst[1]}), limit {args.island_radius:g} um"))

    # DISTANCE
    distance_faults = []
    unplaced_logic = [name for name in logic if layout.components[name][1] not in ("PLACED", "FIXED")]
    if unplaced_logic:
        distance_faults.append(f"not judged, {plural(len(unplaced_logic), 'logic cell')} not placed, {unplaced_logic[0]} first")
    if not logic:
        distance_faults.append("the layout holds no logic cell")
    if len(centroids) != len(islands):
        distance_faults.append(f"not judged, {plural(len(islands) - len(centroids), 'island')} not placed whole")
    if distance_faults:
        results.append(verdict("distance", distance_faults, ""))
    else:
        step = args.distance
        buckets = defaultdict(list)
        for island, (x, y) in centroids.items():
            buckets[(int(x // step), int(y // step))].append(island)
        far = []
        worst = (-1.0, None, None)
        for name in logic:
            distance, island = nearest_island(centre(layout, macros, name), buckets, centroids, step)
            if distance > worst[0]:
                worst = (distance, name, island)
            if distance > args.distance:
                far.append((distance, name, island))
        far.sort(reverse=True)
        results.append(verdict(
            "distance", [f"{name} is {distance:.1f} um from island {island}" for distance, name, island in far],
            f"worst distance {worst[0]:.1f} um Euclidean, {worst[1]} to island {worst[2]}, "
            f"limit {args.distance:g} um over {len(logic):,} logic cells"))

    print(f"checked in {time.time() - start:.1f} s")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
