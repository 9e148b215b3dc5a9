import argparse
import re
import sys
from collections import Counter, defaultdict

# Cells, registers and area of a flat netlist by unit of the design. Registers and instantiated
# cells keep their hierarchical names. A cell whose name lies under no unit (_123_ from synthesis,
# the layout's buffers) counts to the unit that most of its loads belong to, so logic between two
# units goes to the one that takes its result. Outputs that reach only ports go to the unit of the
# cell's drivers. Tap cells have no Liberty view and are left out.

UNITS = (
    ("input stage", r"u_input"),
    ("line assigner", r"u_assign"),
    ("fit lanes", r"g_fit\[\d+\]"),
    ("join", r"u_join"),
    ("calibration lanes", r"g_cal\[\d+\]"),
    ("packer", r"u_pack"),
    ("configuration", r"u_cfg"),
    ("prediction memory wrappers", r"u_pmem\d+"),
    ("calibration memory wrappers", r"u_cmem\d+|g_cmem\d+"),
    ("reset synchronizers", r"u_\w+_reset"),
)
UNIT_PATTERNS = [(name, re.compile(rf"(?:{pattern})(?:\.|$)")) for name, pattern in UNITS]
TOP = "top level"
PHYSICAL_ONLY = re.compile(r"__tapvpwrvgnd_")

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*(?:\[\d+(?::\d+)?\])?)\s*\)")


class Unreadable(Exception):
    pass


# LIBERTY
def read_liberty(path, cells):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    found = 0
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        name = match[1]
        start = match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        area = re.search(r"\n\s*area\s*:\s*([\d.eE+-]+)", body)
        if not area:
            raise Unreadable(f"{path}: cell {name} gives no area")
        outputs = set()
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*(?:\{[^{}]*\}[^{}]*)*)", body):
            if re.search(r"direction\s*:\s*\"?output", pin[2]):
                outputs.add(pin[1])
        for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*bus_type[^;]*;\s*direction\s*:\s*\"?output", body):
            outputs.add(bus[1])
        sequential = bool(re.search(r"\n\s*(ff|latch|ff_bank|latch_bank)\s*\(", body))
        memory = bool(re.search(r"\n\s*memory\s*\(", body))
        cells[name] = {"area": float(area[1]), "outputs": outputs, "sequential": sequential, "memory": memory}
        found += 1
    if not found:
        raise Unreadable(f"{path}: no cell found")


# NETLIST
def statements(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    buffer = []
    start = 0
    with handle:
        for number, line in enumerate(handle, 1):
            line = re.sub(r"/\*.*?\*/", "", line.split("//", 1)[0])
            if not line.strip():
                continue
            if not buffer:
                start = number
            buffer.append(line)
            if ";" in line or line.strip() in ("endmodule",):
                yield start, " ".join(part.strip() for part in buffer)
                buffer = []
    if buffer:
        raise Unreadable(f"{path}: the file ends inside the statement that starts at line {start}")


def read_netlist(path, cells):
    instances = {}
    modules = 0
    for number, text in statements(path):
        head = text.split(None, 1)[0]
        if head == "module":
            modules += 1
            continue
        if head in ("endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
            continue
        match = INSTANCE.match(text)
        if not match or not text.rstrip().endswith(");"):
            raise Unreadable(f"{path}:{number}: statement not understood: {text[:100]}")
        master, name, rest = match.groups()
        if master not in cells and PHYSICAL_ONLY.search(master):
            continue
        if master not in cells:
            raise Unreadable(f"{path}:{number}: no Liberty describes {master} ({name})")
        pins = {}
        for pin, net in CONNECTION.findall(rest):
            net = net.strip()
            if net and not re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", net):
                pins[pin] = net
        instances[name.lstrip("\\")] = (master, pins)
    if modules != 1:
        raise Unreadable(f"{path}: {modules} modules, a flat netlist has one")
    if not instances:
        raise Unreadable(f"{path}: no cell instances")
    return instances


def named_unit(name):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    return None


def attribute(instances, cells):
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for name, (master, pins) in instances.items():
        outputs = cells[master]["outputs"]
        for pin, net in pins.items():
            (drivers if pin in outputs else loads)[net].append(name)

    units = {name: named_unit(name) for name in instances}
    fresh = [name for name, unit in units.items() if unit is None]

    # Loads first, deepest first, so that each cell sees its loads' units.
    state = {}
    for root in fresh:
        if root in state:
            continue
        stack = [(root, False)]
        while stack:
            name, expanded = stack.pop()
            if expanded:
                votes = Counter()
                master, pins = instances[name]
                for pin, net in pins.items():
                    if pin not in cells[master]["outputs"]:
                        continue
                    for load in loads[net]:
                        if units[load] is not None:
                            votes[units[load]] += 1
                units[name] = max(sorted(votes), key=votes.get) if votes else None
                state[name] = "done"
                continue
            if name in state:
                continue
            state[name] = "open"
            stack.append((name, True))
            master, pins = instances[name]
            for pin, net in pins.items():
                if pin in cells[master]["outputs"]:
                    stack.extend((load, False) for load in loads[net] if units[load] is None and load not in state)

    # Cells whose outputs reach no unit take their drivers' unit, in rounds.
    for _ in range(64):
        left = [name for name in fresh if units[name] is None]
        if not left:
            break
        for name in left:
            votes = Counter()
            master, pins = instances[name]
            for pin, net in pins.items():
                if pin in cells[master]["outputs"]:
                    continue
                for driver in drivers[net]:
                    if units[driver] is not None:
                        votes[units[driver]] += 1
            if votes:
                units[name] = max(sorted(votes), key=votes.get)
    for name in fresh:
        if units[name] is None:
            units[name] = TOP
    return units


def main():
    parser = argparse.ArgumentParser(description="Cells, registers and area of a flat netlist by unit.")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the cells and macros (repeat)")
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        cells = {}
        for path in args.lib:
            read_liberty(path, cells)
        instances = read_netlist(args.netlist, cells)
    except Unreadable as error:
        print(f"unit_cells: {error}", file=sys.stderr)
        return 1
    units = attribute(instances, cells)

    # Memories count as cells but their area stands apart, so that the area is the logic's.
    totals = defaultdict(lambda: [0, 0, 0.0, 0])
    memories = [0, 0.0]
    for name, (master, _) in instances.items():
        entry = totals[units[name]]
        entry[0] += 1
        entry[1] += cells[master]["sequential"]
        entry[3] += named_unit(name) is None
        if cells[master]["memory"]:
            memories[0] += 1
            memories[1] += cells[master]["area"]
        else:
            entry[2] += cells[master]["area"]
    order = [unit for unit, _ in UNITS] + [TOP]
    print(f"netlist {args.netlist}")
    print(f"{'unit':<30} {'cells':>7} {'registers':>9} {'area um2':>12} {'by loads':>8}")
    for unit in order:
        if unit in totals:
            count, registers, area, fresh = totals[unit]
            print(f"{unit:<30} {count:>7} {registers:>9} {area:>12.1f} {fresh:>8}")
    count, registers, area = (sum(entry[index] for entry in totals.values()) for index in range(3))
    print(f"{'total':<30} {count:>7} {registers:>9} {area:>12.1f}")
    print(f"macros {memories[0]}, {memories[1]:.1f} um2, counted in the cells and left out of the area")
    return 0


if __name__ == "__main__":
    sys.exit(main())
