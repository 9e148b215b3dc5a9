import argparse
import math
import re
import sys
from collections import defaultdict

# ROUTING LAYERS
HORIZONTAL_LAYERS = ("met1", "met3")
VERTICAL_LAYERS = ("met2", "met4")
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
WIRE_RULES = {"met1": (0.14, 0.14), "met2": (0.14, 0.14), "met3": (0.30, 0.30), "met4": (0.30, 0.30)}   # width, spacing in um

# CELLS
TIE_MASTERS = {"sky130_fd_sc_hd__conb_1"}
# Standard cells come without a LEF on the command line, so their outputs are known by the hd
# library's pin names. A cell outside hd must be described by a LEF given with --lef.
HD_PREFIX = "sky130_fd_sc_hd__"
HD_OUTPUTS = {"X", "Y", "Q", "Q_N", "HI", "LO", "COUT", "COUT_N", "SUM", "GCLK", "Z"}

# SIZING
BAND_STEP = 250.0
FILL_TARGETS = (0.60, 0.80)
NARROW_CHANNEL = 60.0
BAND_HEIGHTS = (380.0, 309.0)

ORIENTATIONS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
                "FN": "MY", "FE": "MYR90", "FS": "MX", "FW": "MXR90"}
FACES = ("north", "south", "east", "west")
SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS",
            "GROUPS", "STYLES", "PROPERTYDEFINITIONS")
COUNTED_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
NET_OPTIONS = {"SOURCE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT",
               "NONDEFAULTRULE", "PROPERTY", "XTALK", "SHIELDNET", "VPIN"}
SPECIAL_NET_OPTIONS = {"SOURCE", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY",
                       "VOLTAGE", "USE", "VIA", "POLYGON"}
QUOTED = re.compile(r'"[^"]*"|[^\s"]+')


class Unreadable(Exception):
    pass


# LEF
def read_lef(path, library):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")

    macro = None
    pin = None
    layer = None
    in_obs = False
    found = 0
    for number, raw in enumerate(lines, 1):
        words = raw.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        where = f"{path}:{number}"
        try:
            if macro is None:
                if key == "MACRO":
                    macro = {"name": words[1], "class": None, "size": None, "origin": (0.0, 0.0), "pins": {}}
                continue
            if in_obs:
                in_obs = not (key == "END" and len(words) == 1)
                continue
            if pin is not None:
                if key == "END" and len(words) > 1:
                    if words[1] != pin["name"]:
                        raise Unreadable(f"{where}: END {words[1]} inside pin {pin['name']}")
                    if not pin["rects"]:
                        raise Unreadable(f"{where}: pin {pin['name']} of {macro['name']} has no shapes")
                    macro["pins"][pin["name"]] = pin
                    pin = None
                elif key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
                elif key == "LAYER":
                    layer = words[1]
                elif key in ("RECT", "POLYGON"):
                    values = [float(word) for word in words[1:] if word not in (";", "MASK", "ITERATE")]
                    if key == "RECT":
                        values = values[-4:]
                    xs, ys = values[0::2], values[1::2]
                    pin["rects"].append((layer, min(xs), min(ys), max(xs), max(ys)))
                continue
            if key == "CLASS":
                macro["class"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "rects": []}
                layer = None
            elif key == "OBS":
                in_obs = True
            elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                if macro["size"] is None:
                    raise Unreadable(f"{where}: macro {macro['name']} has no SIZE")
                library[macro["name"]] = macro
                found += 1
                macro = None
        except (ValueError, IndexError):
            raise Unreadable(f"{where}: cannot read '{raw.strip()}'")

    if macro is not None:
        raise Unreadable(f"{path}: ends inside macro {macro['name']}")
    if not found:
        raise Unreadable(f"{path}: no MACRO found")


# DEF STATEMENTS
def statements(path):
    tokens = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if '"' in line or "#" in line:
                words = QUOTED.findall(line)
            else:
                words = line.split()
                if not words:
                    continue
                if ";" not in line and (tokens or words[0] != "END"):
                    if not tokens:
                        start = number
                    tokens.extend(words)
                    continue
                if words[-1] == ";" and line.count(";") == 1 and (tokens or words[0] != "END"):
                    if not tokens:
                        start = number
                    tokens.extend(words[:-1])
                    yield start, tokens
                    tokens = []
                    continue

            for word in words:
                if word[0] == "#":
                    break
                if not tokens:
                    start = number
                if word == ";":
                    yield start, tokens
                    tokens = []
                    continue
                if word.endswith(";") and word[0] != '"':
                    tokens.append(word[:-1])
                    yield start, tokens
                    tokens = []
                    continue
                tokens.append(word)
                if len(tokens) == 2 and tokens[0] == "END":
                    yield start, tokens
                    tokens = []
    if tokens:
        raise Unreadable(f"{path}: the file ends inside the statement that starts at line {start}")


def read_point(tokens, index, previous, where):
    if tokens[index + 3] == ")":
        end = index + 3
    elif tokens[index + 4] == ")":
        end = index + 4
    else:
        raise Unreadable(f"{where}: cannot read the point at '{' '.join(tokens[index:index + 5])}'")
    x, y = tokens[index + 1], tokens[index + 2]
    if "*" in (x, y) and previous is None:
        raise Unreadable(f"{where}: '*' in the first point of a path")
    x = previous[0] if x == "*" else int(x)
    y = previous[1] if y == "*" else int(y)
    return (x, y), end + 1


# FLOORPLAN
class Cut:
    def __init__(self, group, label, axis, position, low, high, layers):
        self.group = group        # column channel number, "row N" or "band"
        self.label = label
        self.axis = axis          # "y" for a horizontal cut line, "x" for a vertical one
        self.position = position
        self.low = low
        self.high = high
        self.layers = layers
        self.nets = dict.fromkeys(layers, 0)
        self.any_layer = 0
        self.tracks = {}
        self.blocked = {}


def group_spans(spans):
    groups = []
    for low, high, item in sorted(spans, key=lambda span: span[0]):
        if groups and low < groups[-1]["high"]:
            groups[-1]["high"] = max(groups[-1]["high"], high)
            groups[-1]["items"].append(item)
        else:
            groups.append({"low": low, "high": high, "items": [item]})
    return groups


class Design:
    def __init__(self, library):
        self.library = library
        self.dbu = None
        self.name = None
        self.die = None
        self.rows = []
        self.tracks = defaultdict(list)
        self.masters = {}
        self.macros = {}
        self.port_directions = {}
        self.special = defaultdict(list)
        self.macro_nets = {}
        self.pin_nets = {}
        self.segments = dict.fromkeys(SIGNAL_LAYERS, 0)
        self.cuts = None

    # COMPONENTS
    def add_component(self, tokens, where):
        name, master = tokens[1], tokens[2]
        self.masters[name] = sys.intern(master)
        cell = self.library.get(master)
        if cell is None or cell["class"] != "BLOCK":
            return
        for index in range(3, len(tokens) - 1):
            if tokens[index] == "+" and tokens[index + 1] in ("PLACED", "FIXED", "COVER"):
                x, y = int(tokens[index + 3]), int(tokens[index + 4])
                orient = tokens[index + 6]
                break
        else:
            raise Unreadable(f"{where}: macro {name} is not placed")
        if orient not in ORIENTATIONS:
            raise Unreadable(f"{where}: macro {name} has the unknown orientation '{orient}'")
        width, height = (round(value * self.dbu) for value in cell["size"])
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        self.macros[name] = {"name": name, "cell": cell, "orient": orient, "x": x, "y": y,
                             "box": (x, y, x + width, y + height)}

    # PINS
    def add_port(self, tokens, where):
        direction = "INPUT"
        for index in range(2, len(tokens) - 1):
            if tokens[index] == "+" and tokens[index + 1] == "DIRECTION":
                direction = tokens[index + 2]
        self.port_directions[tokens[1]] = direction

    # SPECIALNETS
    def add_special_net(self, tokens, where):
        index = tokens.index("+") if "+" in tokens else len(tokens)
        count = len(tokens)
        while index < count:
            if tokens[index] != "+":
                raise Unreadable(f"{where}: unexpected '{tokens[index]}' in special net {tokens[1]}")
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if keyword == "SHIELD":
                    index += 1
                index = self.read_special_wiring(tokens, index, where)
            elif keyword == "RECT":
                layer = tokens[index]
                first, index = read_point(tokens, index + 1, None, where)
                second, index = read_point(tokens, index, first, where)
                self.special[layer].append((min(first[0], second[0]), min(first[1], second[1]),
                                            max(first[0], second[0]), max(first[1], second[1])))
            elif keyword in SPECIAL_NET_OPTIONS:
                while index < count and tokens[index] != "+":
                    index += 1
            else:
                raise Unreadable(f"{where}: unknown special net option '+ {keyword}'")

    def read_special_wiring(self, tokens, index, where):
        count = len(tokens)
        layer = None
        width = 0
        point = None
        while index < count:
            token = tokens[index]
            if token == "+":
                if tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                return index
            if token == "NEW":
                layer = None
                point = None
                index += 1
                continue
            if layer is None:
                layer = token
                width = int(tokens[index + 1])
                index += 2
                continue
            if token == "(":
                new, index = read_point(tokens, index, point, where)
                if point is not None and new != point:
                    half = width / 2
                    if point[0] == new[0]:
                        box = (new[0] - half, min(point[1], new[1]), new[0] + half, max(point[1], new[1]))
                    elif point[1] == new[1]:
                        box = (min(point[0], new[0]), new[1] - half, max(point[0], new[0]), new[1] + half)
                    else:
                        raise Unreadable(f"{where}: diagonal special wire on {layer}")
                    self.special[layer].append(box)
                point = new
                continue
            if token == "DO":
                index += 7
                continue
            index += 1
        return index

    # CUTS
    def floorplan(self):
        if not self.macros:
            raise Unreadable("no placed component of a CLASS BLOCK macro from the LEF")
        if not self.rows:
            raise Unreadable("no ROW statements")

        columns = group_spans([(m["box"][0], m["box"][2], m) for m in self.macros.values()])
        rows = group_spans([(m["box"][1], m["box"][3], m) for m in self.macros.values()])
        for number, column in enumerate(columns):
            for macro in column["items"]:
                macro["column"] = number
        for number, row in enumerate(rows):
            for macro in row["items"]:
                macro["row"] = number
        self.columns, self.macro_rows = columns, rows

        row_ys = sorted({row[1] for row in self.rows})
        steps = [high - low for low, high in zip(row_ys, row_ys[1:]) if high > low]
        if not steps:
            raise Unreadable("a single placement row, no row height to derive the core from")
        self.row_height = min(steps)
        self.core = (min(row[0] for row in self.rows), row_ys[0],
                     max(row[0] + row[2] * row[3] for row in self.rows), row_ys[-1] + self.row_height)

        cuts = []
        for number in range(1, len(columns)):
            west, east = columns[number - 1]["high"], columns[number]["low"]
            for row_number, row in enumerate(rows):
                cuts.append(Cut(number, self.row_name(row_number), "y", (row["low"] + row["high"]) / 2,
                                west, east, VERTICAL_LAYERS))

        for number in range(1, len(rows)):
            south, north = rows[number - 1]["high"], rows[number]["low"]
            places = [((column["low"] + column["high"]) / 2, f"macro column {index + 1}")
                      for index, column in enumerate(columns)]
            places += [((columns[index - 1]["high"] + columns[index]["low"]) / 2, f"channel {index}")
                       for index in range(1, len(columns))]
            for x, label in sorted(places):
                cuts.append(Cut(f"row {number}", label, "x", x, south, north, HORIZONTAL_LAYERS))

        band_top = rows[0]["low"]
        if band_top > self.core[1]:
            step = round(BAND_STEP * self.dbu)
            x = step
            while x < self.core[2]:
                if x > self.core[0]:
                    cuts.append(Cut("band", "", "x", x, self.core[1], band_top, HORIZONTAL_LAYERS))
                x += step
        self.band = (self.core[1], band_top)

        self.cuts = cuts
        self.cuts_by_layer = {layer: [cut for cut in cuts if layer in cut.layers] for layer in SIGNAL_LAYERS}

    def row_name(self, number):
        if len(self.macro_rows) == 2:
            return ("lower row", "upper row")[number]
        return f"row {number + 1}"

    # NETS
    def add_net(self, tokens, where):
        name = tokens[1]
        count = len(tokens)
        connections = []
        index = 2
        while index < count and tokens[index] == "(":
            close = tokens.index(")", index)
            if close - index < 3:
                raise Unreadable(f"{where}: cannot read a connection of net {name}")
            connections.append((tokens[index + 1], tokens[index + 2]))
            index = close + 1

        use = "SIGNAL"
        hits = set()
        while index < count:
            if tokens[index] != "+":
                raise Unreadable(f"{where}: unexpected '{tokens[index]}' in net {name}")
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.read_wiring(tokens, index, hits, where)
            elif keyword == "SHIELD":
                index = self.read_wiring(tokens, index + 1, set(), where)
            elif keyword == "USE":
                use = tokens[index]
                index += 1
            elif keyword in NET_OPTIONS:
                while index < count and tokens[index] != "+":
                    index += 1
            else:
                raise Unreadable(f"{where}: unknown net option '+ {keyword}' in net {name}")

        if use not in ("POWER", "GROUND"):
            crossed = set()
            for cut, layer in hits:
                cut.nets[layer] += 1
                crossed.add(cut)
            for cut in crossed:
                cut.any_layer += 1

        if any(component in self.macros for component, _ in connections):
            self.macro_nets[name] = connections
            for component, pin in connections:
                if component in self.macros:
                    self.pin_nets[(component, pin)] = name

    def read_wiring(self, tokens, index, hits, where):
        count = len(tokens)
        layer = None
        point = None
        via = None
        while index < count:
            token = tokens[index]
            if token == "+":
                return index
            if token == "NEW":
                layer = point = via = None
                index += 1
                continue
            if layer is None:
                layer = token
                index += 1
                continue
            if token == "(":
                new, index = read_point(tokens, index, point, where)
                if via is not None:
                    raise Unreadable(f"{where}: a path goes on after via {via}, its layer is not known here")
                if point is not None:
                    self.add_segment(layer, point, new, hits, where)
                point = new
                continue
            if token == "VIRTUAL":
                point, index = read_point(tokens, index + 1, point, where)
                continue
            if token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise Unreadable(f"{where}: cannot read a RECT patch")
                index += 7
                continue
            if token == "TAPER":
                index += 1
                continue
            if token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
                continue
            via = token
            index += 1
            if index < count and tokens[index] in ORIENTATIONS:
                index += 1
        return index

    def add_segment(self, layer, start, end, hits, where):
        if start == end:
            return
        if layer in self.segments:
            self.segments[layer] += 1
        cuts = self.cuts_by_layer.get(layer)
        if not cuts:
            return
        if start[0] == end[0]:
            x = start[0]
            low, high = sorted((start[1], end[1]))
            for cut in cuts:
                if cut.axis == "y" and low < cut.position < high and cut.low < x < cut.high:
                    hits.add((cut, layer))
        elif start[1] == end[1]:
            y = start[1]
            low, high = sorted((start[0], end[0]))
            for cut in cuts:
                if cut.axis == "x" and low < cut.position < high and cut.low < y < cut.high:
                    hits.add((cut, layer))
        else:
            raise Unreadable(f"{where}: diagonal wire on {layer}")


# GUIDES
# The global route's guides stand in for wires where the layout is not routed in detail. A net
# crosses a cut on a layer where one of its guide boxes on that layer spans the cut line with its
# centre inside the cut.
def read_guides(path, design):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    name = None
    inside = False
    hits = set()
    boxes = 0
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            where = f"{path}:{number}"
            if not inside:
                if words == ["("]:
                    if name is None:
                        raise Unreadable(f"{where}: guide boxes without a net name")
                    inside = True
                    hits = set()
                elif len(words) == 1:
                    name = words[0]
                else:
                    raise Unreadable(f"{where}: cannot read '{line.strip()}'")
                continue
            if words == [")"]:
                crossed = set()
                for cut, layer in hits:
                    cut.nets[layer] += 1
                    crossed.add(cut)
                for cut in crossed:
                    cut.any_layer += 1
                inside = False
                name = None
                continue
            try:
                x0, y0, x1, y1 = (int(word) for word in words[:4])
                layer = words[4]
            except (ValueError, IndexError):
                raise Unreadable(f"{where}: cannot read '{line.strip()}'")
            boxes += 1
            if layer in design.segments:
                design.segments[layer] += 1
            for cut in design.cuts_by_layer.get(layer, ()):
                if cut.axis == "y":
                    if y0 < cut.position < y1 and cut.low < (x0 + x1) / 2 < cut.high:
                        hits.add((cut, layer))
                elif x0 < cut.position < x1 and cut.low < (y0 + y1) / 2 < cut.high:
                    hits.add((cut, layer))
    if inside:
        raise Unreadable(f"{path}: the file ends inside the guides of net {name}")
    if not boxes:
        raise Unreadable(f"{path}: no guide boxes")
    idle = [layer for layer, number in design.segments.items() if not number]
    if idle:
        raise Unreadable(f"{path}: no guide on {', '.join(idle)}")


# DEF
def read_def(path, library, routed=True):
    design = Design(library)
    section = None
    declared = {}
    counted = defaultdict(int)
    closed = set()
    ended = False
    handlers = {"COMPONENTS": design.add_component, "PINS": design.add_port,
                "SPECIALNETS": design.add_special_net, "NETS": design.add_net}

    try:
        for number, tokens in statements(path):
            where = f"{path}:{number}"
            head = tokens[0]
            try:
                if section:
                    if head == "END":
                        if tokens[1] != section:
                            raise Unreadable(f"{where}: END {tokens[1]} inside {section}")
                        if section in COUNTED_SECTIONS and counted[section] != declared[section]:
                            raise Unreadable(f"{where}: {section} declares {declared[section]} entries "
                                             f"and holds {counted[section]}")
                        closed.add(section)
                        section = None
                        continue
                    if section in handlers:
                        if head != "-":
                            raise Unreadable(f"{where}: expected '-' in {section}, got '{head}'")
                        counted[section] += 1
                        handlers[section](tokens, where)
                    continue

                if head in SECTIONS:
                    section = head
                    if head in COUNTED_SECTIONS:
                        declared[head] = int(tokens[1])
                    if head == "NETS":
                        if "COMPONENTS" not in closed:
                            raise Unreadable(f"{where}: NETS comes before COMPONENTS")
                        design.floorplan()
                elif head == "END":
                    if tokens[1] != "DESIGN":
                        raise Unreadable(f"{where}: END {tokens[1]} outside its section")
                    ended = True
                    break
                elif head == "DESIGN":
                    design.name = tokens[1]
                elif head == "UNITS":
                    design.dbu = int(tokens[3])
                elif head == "DIEAREA":
                    values = [int(token) for token in tokens[1:] if token not in ("(", ")")]
                    design.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif head == "ROW":
                    x, y = int(tokens[3]), int(tokens[4])
                    across, step = int(tokens[7]), int(tokens[11])
                    if int(tokens[9]) != 1:
                        raise Unreadable(f"{where}: only rows one site high are read")
                    design.rows.append((x, y, across, step))
                elif head == "TRACKS":
                    start, number_of, step = int(tokens[2]), int(tokens[4]), int(tokens[6])
                    layers = tokens[tokens.index("LAYER") + 1:]
                    for layer in layers:
                        design.tracks[(layer, tokens[1])].append((start, number_of, step))
                if design.dbu is None and head in ("DIEAREA", "ROW", "TRACKS") + SECTIONS:
                    raise Unreadable(f"{where}: {head} before UNITS")
            except (ValueError, IndexError):
                raise Unreadable(f"{where}: cannot read '{' '.join(tokens[:12])}'")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")

    if section:
        raise Unreadable(f"{path}: the file ends inside {section}")
    missing = [name for name in COUNTED_SECTIONS if name not in closed]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)} section")
    if not ended:
        raise Unreadable(f"{path}: no END DESIGN")
    if design.die is None:
        raise Unreadable(f"{path}: no DIEAREA")
    idle = [layer for layer, number in design.segments.items() if not number]
    if idle and routed:
        raise Unreadable(f"{path}: no routed wire on {', '.join(idle)}, the layout does not look routed")
    for layer in SIGNAL_LAYERS:
        axis = "X" if layer in VERTICAL_LAYERS else "Y"
        if not design.tracks.get((layer, axis)):
            raise Unreadable(f"{path}: no TRACKS {axis} on {layer}")
    return design


# TRACKS
def track_positions(design, layer, cut):
    axis = "X" if cut.axis == "y" else "Y"
    positions = set()
    for start, number, step in design.tracks[(layer, axis)]:
        first = max(0, math.floor((cut.low - start) / step) + 1)
        last = min(number - 1, math.ceil((cut.high - start) / step) - 1)
        positions.update(start + index * step for index in range(first, last + 1))
    return {position for position in positions if cut.low < position < cut.high}


def measure_tracks(design):
    for cut in design.cuts:
        for layer in cut.layers:
            positions = track_positions(design, layer, cut)
            width, spacing = WIRE_RULES[layer]
            reach = (spacing + width / 2) * design.dbu
            # Supply shapes up to one row away count, so that the via stacks under the straps, which sit
            # on the rails, take their met2 and met3 tracks wherever the cut falls between two rails.
            near = design.row_height
            blocked = set()
            for x0, y0, x1, y1 in design.special.get(layer, ()):
                if cut.axis == "y":
                    if y1 < cut.position - near or y0 > cut.position + near:
                        continue
                    if x1 + reach <= cut.low or x0 - reach >= cut.high:
                        continue
                    low, high = x0 - reach, x1 + reach
                else:
                    if x1 < cut.position - near or x0 > cut.position + near:
                        continue
                    if y1 + reach <= cut.low or y0 - reach >= cut.high:
                        continue
                    low, high = y0 - reach, y1 + reach
                blocked.update(position for position in positions if low < position < high)
            cut.tracks[layer] = len(positions)
            cut.blocked[layer] = len(blocked)


# MACRO FACES
def oriented_box(macro, rect, dbu):
    cell = macro["cell"]
    width, height = cell["size"]
    origin_x, origin_y = cell["origin"]
    _, x0, y0, x1, y1 = rect
    corners = []
    for x, y in ((x0 + origin_x, y0 + origin_y), (x1 + origin_x, y1 + origin_y)):
        orient = macro["orient"]
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "FW":
            point = (y, x)
        elif orient == "FE":
            point = (height - y, width - x)
        else:
            raise Unreadable(f"unknown orientation '{orient}' of {macro['name']}")
        corners.append((macro["x"] + point[0] * dbu, macro["y"] + point[1] * dbu))
    (ax, ay), (bx, by) = corners
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def pin_face(macro, box):
    mx0, my0, mx1, my1 = macro["box"]
    x0, y0, x1, y1 = box
    distances = {"north": my1 - y1, "south": y0 - my0, "east": mx1 - x1, "west": x0 - mx0}
    return min(distances, key=distances.get)


def face_target(design, macro, face):
    column, row = macro["column"], macro["row"]
    last_column, last_row = len(design.columns) - 1, len(design.macro_rows) - 1
    row_channel = "row channel" if last_row == 1 else "row channel {}"
    if face == "west":
        return "west margin" if column == 0 else f"channel {column}"
    if face == "east":
        return "east margin" if column == last_column else f"channel {column + 1}"
    if face == "south":
        return "band" if row == 0 else row_channel.format(row)
    return "north margin" if row == last_row else row_channel.format(row + 1)


def is_driver(design, component, pin):
    if component == "PIN":
        if pin not in design.port_directions:
            raise Unreadable(f"net connects to block pin {pin}, which PINS does not hold")
        return "port" if design.port_directions[pin] in ("INPUT", "INOUT") else None
    master = design.masters.get(component)
    if master is None:
        raise Unreadable(f"net connects to component {component}, which COMPONENTS does not hold")
    if master in TIE_MASTERS:
        return "tie"
    cell = design.library.get(master)
    if cell is not None:
        if pin not in cell["pins"]:
            raise Unreadable(f"{component} ({master}) has no pin {pin} in the LEF")
        return "cell" if cell["pins"][pin]["direction"] in ("OUTPUT", "INOUT") else None
    if master.startswith(HD_PREFIX):
        return "cell" if pin in HD_OUTPUTS else None
    raise Unreadable(f"no LEF describes {master} of {component}, pass it with --lef")


def macro_faces(design):
    lines = []
    ordered = sorted(design.macros.values(), key=lambda macro: (macro["column"], macro["row"]))
    for macro in ordered:
        tally = {face: [0, 0, 0] for face in FACES}
        for pin in macro["cell"]["pins"].values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            face = pin_face(macro, oriented_box(macro, pin["rects"][0], design.dbu))
            tally[face][0] += 1
            net = design.pin_nets.get((macro["name"], pin["name"]))
            if net is None or len(design.macro_nets[net]) < 2:
                continue
            tally[face][1] += 1
            drivers = {is_driver(design, *connection) for connection in design.macro_nets[net]} - {None}
            if drivers <= {"tie"}:
                tally[face][2] += 1
        for face in FACES:
            pins, used, tied = tally[face]
            if pins:
                lines.append([macro["name"], ORIENTATIONS[macro["orient"]], face,
                              face_target(design, macro, face), pins, used, tied])
    return lines


# REPORT
def table(title, headers, rows):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(headers))]
    print(title)
    for number, row in enumerate(cells):
        print("  ".join(value.ljust(width) if index == 0 else value.rjust(width)
                        for index, (value, width) in enumerate(zip(row, widths))).rstrip())
        if number == 0:
            print("  ".join("-" * width for width in widths))
    print()


def um(design, value):
    return f"{value / design.dbu:.2f}"


def report(design):
    dbu = design.dbu
    die = design.die
    masters = sorted({macro["cell"]["name"] for macro in design.macros.values()})
    print(f"design {design.name}, die {um(design, die[2] - die[0])} x {um(design, die[3] - die[1])} um, "
          f"{len(design.macros)} macros of {', '.join(masters)}")
    print(f"band {um(design, design.band[1] - design.band[0])} um high, "
          f"{len(design.columns)} macro columns, {len(design.macro_rows)} macro rows")
    print()

    table("MACRO FACES (signal pins by face after orientation)",
          ["macro", "orient", "face", "looks at", "pins", "used", "tied"], macro_faces(design))

    # column channels
    rows = []
    column_cuts = [cut for cut in design.cuts if isinstance(cut.group, int)]
    for cut in column_cuts:
        rows.append([f"channel {cut.group}", um(design, cut.high - cut.low), cut.label, um(design, cut.position),
                     cut.nets["met2"], cut.tracks["met2"], cut.blocked["met2"],
                     cut.nets["met4"], cut.tracks["met4"], cut.blocked["met4"], cut.any_layer])
    table("COLUMN CHANNELS (horizontal cuts between the macro edges, vertical tracks)",
          ["channel", "width um", "cut at", "y um", "met2 nets", "met2 tracks", "blocked",
           "met4 nets", "met4 tracks", "blocked", "nets"], rows)

    # row channel and band
    for group, title in (("row", "ROW CHANNEL (vertical cuts between the macro rows, horizontal tracks)"),
                         ("band", "BAND (vertical cuts from the core edge to the lower macro row, horizontal tracks)")):
        cuts = [cut for cut in design.cuts if isinstance(cut.group, str) and cut.group.startswith(group)]
        if not cuts:
            print(f"{title.split(' (')[0]}: none in this floorplan")
            print()
            continue
        rows = []
        for cut in cuts:
            rows.append([cut.group, cut.label or "-", um(design, cut.position), um(design, cut.high - cut.low),
                         cut.nets["met1"], cut.tracks["met1"], cut.blocked["met1"],
                         cut.nets["met3"], cut.tracks["met3"], cut.blocked["met3"], cut.any_layer])
        table(title, ["span", "cut at", "x um", "height um", "met1 nets", "met1 tracks", "blocked",
                      "met3 nets", "met3 tracks", "blocked", "nets"], rows)

    # sizing of the column channels
    rows = []
    for number in range(1, len(design.columns)):
        cuts = [cut for cut in column_cuts if cut.group == number]
        peak = max(cuts, key=lambda cut: cut.nets["met2"] + cut.nets["met4"])
        demand = peak.nets["met2"] + peak.nets["met4"]
        free = sum(peak.tracks[layer] - peak.blocked[layer] for layer in VERTICAL_LAYERS)
        width = (peak.high - peak.low) / dbu
        if free <= 0:
            raise Unreadable(f"channel {number} has no free track on met2 or met4")
        density = free / width
        narrow = density * NARROW_CHANNEL
        rows.append([f"channel {number}", f"{width:.2f}", peak.label, demand, free, f"{100 * demand / free:.1f}",
                     *(f"{demand / (target * density):.1f}" for target in FILL_TARGETS),
                     f"{narrow:.0f}", f"{100 * demand / narrow:.0f}"])
    table("COLUMN CHANNEL SIZING (met2 + met4 crossings at the busier cut, tracks clear of the power grid)",
          ["channel", "width um", "busier cut", "crossings", "free tracks", "used %",
           *(f"width at {100 * target:.0f}% um" for target in FILL_TARGETS),
           f"tracks in {NARROW_CHANNEL:.0f} um", f"used % in {NARROW_CHANNEL:.0f} um"], rows)

    # sizing of the band
    band_cuts = [cut for cut in design.cuts if cut.group == "band"]
    if band_cuts:
        peak = max(band_cuts, key=lambda cut: cut.nets["met1"] + cut.nets["met3"])
        demand = peak.nets["met1"] + peak.nets["met3"]
        free = sum(peak.tracks[layer] - peak.blocked[layer] for layer in HORIZONTAL_LAYERS)
        height = (peak.high - peak.low) / dbu
        # The via stacks under the straps take met3 tracks only at a cut close to a strap, so the
        # projections use the free tracks averaged over every band cut.
        average = sum(cut.tracks[layer] - cut.blocked[layer] for cut in band_cuts for layer in HORIZONTAL_LAYERS)
        density = average / len(band_cuts) / height
        rows = [["now, at the cut", f"{height:.2f}", free, f"{100 * demand / free:.1f}"]]
        for band in BAND_HEIGHTS:
            rows.append([f"band of {band:.0f} um", f"{band:.2f}", f"{density * band:.0f}",
                         f"{100 * demand / (density * band):.1f}"])
        for target in FILL_TARGETS:
            rows.append([f"fill of {100 * target:.0f}%", f"{demand / (target * density):.1f}",
                         f"{demand / target:.0f}", f"{100 * target:.1f}"])
        table(f"BAND SIZING (peak cut at x {um(design, peak.position)} um with {demand} met1 + met3 crossings, "
              f"{density:.2f} free tracks per um on average)", ["band", "height um", "free tracks", "used %"], rows)


def main():
    parser = argparse.ArgumentParser(description="Route crossings and track capacity of the macro channels and the band.")
    parser.add_argument("def_file", help="routed DEF, or a placed one with --guides")
    parser.add_argument("--guides", help="guides of a global route of the DEF, counted in place of its wires")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF of the macros (repeat for more, for example a cell LEF)")
    arguments = parser.parse_args()

    try:
        library = {}
        for path in arguments.lef:
            read_lef(path, library)
        design = read_def(arguments.def_file, library, routed=not arguments.guides)
        if arguments.guides:
            if any(design.segments.values()):
                raise Unreadable(f"{arguments.def_file} holds routed wires, which the guides would count twice")
            read_guides(arguments.guides, design)
        measure_tracks(design)
        report(design)
    except Unreadable as error:
        print(f"channel_demand: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
