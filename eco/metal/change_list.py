"""Maps the metal ECO's new logic onto the compact derivative's spare cells.

Reads the nodes (eco/metal/nodes.txt), the finished netlist and DEF, and the slow corner's Liberty,
and writes the change list twice: a readable one and a tab-separated one that
eco/metal/apply.tcl carries out. Each node takes a free spare cell of its kind, in the island that
the node names or else in the island nearest to the pins it joins. A node whose output replaces
an existing net at a pin cuts that pin from its net. Every spare input that a node uses is taken
off its tie net, and the inputs it leaves unused stay tied.
"""
import argparse
import math
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
import netlist as netlist_module

KINDS = {
    "nand2": ("sky130_fd_sc_hd__nand2_2", "nand", ["A", "B"], "Y"),
    "nor2": ("sky130_fd_sc_hd__nor2_2", "nor", ["A", "B"], "Y"),
    "inv": ("sky130_fd_sc_hd__inv_2", "inv", ["A"], "Y"),
    "a21oi": ("sky130_fd_sc_hd__a21oi_2", "aoi", ["A1", "A2", "B1"], "Y"),
    "o21ai": ("sky130_fd_sc_hd__o21ai_2", "oai", ["A1", "A2", "B1"], "Y"),
    "mux2": ("sky130_fd_sc_hd__mux2_2", "mux", ["A0", "A1", "S"], "X"),
    "buf": ("sky130_fd_sc_hd__buf_4", "buf", ["A"], "X"),
    "flop": ("sky130_fd_sc_hd__sdfrtp_1", "flop", ["D", "RESET_B"], "Q"),
}

# Wire estimate at the slow corner: the mean of met1 to met4 in the kit update's scaled model.
WIRE_OHM_PER_UM = 0.5
WIRE_FF_PER_UM = 0.21
INPUT_SLEW_NS = 0.15


def fail(message):
    sys.exit(f"change_list: {message}")


# NODES
# name kind [island=N] PIN=NET ... [out=INSTANCE/PIN], where out cuts that pin from its net
def read_nodes(path):
    nodes = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) < 3 or fields[1] not in KINDS:
            fail(f"{path}:{number}: unparsed node line")
        node = {"name": fields[0], "kind": fields[1], "inputs": {}, "island": None, "line": number}
        for field in fields[2:]:
            key, _, value = field.partition("=")
            if not value:
                fail(f"{path}:{number}: '{field}' is no KEY=VALUE")
            if key == "island":
                node["island"] = value
            elif key == "out":
                node["out"] = value
            else:
                node["inputs"][key] = value
        pins = KINDS[fields[1]][2]
        if sorted(node["inputs"]) != sorted(pins):
            fail(f"{path}:{number}: a {fields[1]} needs {', '.join(pins)}")
        node.setdefault("out", "")
        nodes.append(node)
    if not nodes:
        fail(f"{path} holds no node")
    return nodes


# PLACES
def read_def(path):
    places, units, sizes = {}, 1000, {}
    section = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                places[match[1].replace("\\", "")] = (match[2], int(match[3]) / units, int(match[4]) / units)
    if not places:
        fail(f"{path} has no placed component")
    return places


# LIBERTY
def read_timing(path, cells):
    """pin capacitances of every cell, and the delay tables of the spare cells' outputs"""
    text = open(path).read()
    caps, tables = {}, {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match[1]
        end = text.find('\n    cell (', match.end())
        body = text[match.end():end if end > 0 else len(text)]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{8}\}', body, re.S):
            cap = re.search(r"\n\s*capacitance\s*:\s*([\d.eE+-]+)", pin[2])
            if cap:
                caps[(name, pin[1])] = float(cap[1])
            if name in cells:
                for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                    for table in re.finditer(kind + r'\s*\(\s*"?\w+"?\s*\)\s*\{(.*?)\}', pin[2], re.S):
                        index1 = [float(x) for x in re.search(r'index_1\s*\(\s*"([^"]*)"', table[1])[1].split(",")]
                        index2 = [float(x) for x in re.search(r'index_2\s*\(\s*"([^"]*)"', table[1])[1].split(",")]
                        rows = re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", table[1], re.S)[1])
                        values = [[float(x) for x in row.split(",")] for row in rows]
                        tables.setdefault((name, pin[1], kind), []).append((index1, index2, values))
    return caps, tables


def lookup(table, slew, load):
    index1, index2, values = table

    def bracket(axis, x):
        for i in range(len(axis) - 1):
            if x <= axis[i + 1]:
                return i
        return len(axis) - 2

    i, j = bracket(index1, slew), bracket(index2, load)
    x = (slew - index1[i]) / (index1[i + 1] - index1[i])
    y = (load - index2[j]) / (index2[j + 1] - index2[j])
    return ((1 - x) * (1 - y) * values[i][j] + x * (1 - y) * values[i + 1][j]
            + (1 - x) * y * values[i][j + 1] + x * y * values[i + 1][j + 1])


def tree_length(points):
    """rectilinear minimum spanning tree over the pins, an upper estimate of the route"""
    if len(points) < 2:
        return 0.0
    inside, total = {0}, 0.0
    best = {i: abs(points[i][0] - points[0][0]) + abs(points[i][1] - points[0][1]) for i in range(1, len(points))}
    while best:
        nearest = min(best, key=best.get)
        total += best.pop(nearest)
        inside.add(nearest)
        for i in best:
            best[i] = min(best[i], abs(points[i][0] - points[nearest][0]) + abs(points[i][1] - points[nearest][1]))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nodes", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--slow-liberty", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    nodes = read_nodes(args.nodes)
    cells = netlist_module.read_liberty(args.liberty)
    design = netlist_module.Netlist(args.netlist, cells)
    places = read_def(args.def_file)
    caps, tables = read_timing(args.slow_liberty, {kind[0] for kind in KINDS.values()})

    # ISLANDS
    islands = {}
    for name, (cell, x, y) in places.items():
        match = re.match(r"spare_(\d+)_", name)
        if match:
            islands.setdefault(match[1], []).append(name)
    if not islands:
        fail("the layout has no spare island")
    centres = {island: (sum(places[n][1] for n in names) / len(names), sum(places[n][2] for n in names) / len(names))
               for island, names in islands.items()}

    def place_of(reference):
        instance = reference.split("/")[0]
        if instance not in places:
            fail(f"no placed instance {instance}")
        return places[instance][1:]

    node_names = {node["name"] for node in nodes}
    used = set()

    def net_places(net):
        found = []
        if net in design.driver:
            found.append(place_of(design.driver[net][0]))
        found += [place_of(instance) for instance, _ in design.loads.get(net, []) if instance in places]
        return found

    # SPARE CHOICE
    for node in nodes:
        cell, prefix, pins, output = KINDS[node["kind"]]
        anchors = []
        for net in node["inputs"].values():
            if net not in node_names:
                if net not in design.driver and net not in design.loads:
                    fail(f"node {node['name']}: no net {net} in the netlist")
                anchors += net_places(net)[:1]
        if "/" in node["out"]:
            anchors.append(place_of(node["out"]))
        free = lambda island: sorted(n for n in islands[island] if places[n][0] == cell and n not in used
                                     and re.match(rf"spare_\d+_{prefix}(_\d+)?$", n))
        if node["island"]:
            if node["island"] not in islands:
                fail(f"node {node['name']}: no island {node['island']}")
            choice = free(node["island"])
        else:
            if not anchors:
                fail(f"node {node['name']}: nothing to place it by")
            cx = sum(a[0] for a in anchors) / len(anchors)
            cy = sum(a[1] for a in anchors) / len(anchors)
            order = sorted(islands, key=lambda i: abs(centres[i][0] - cx) + abs(centres[i][1] - cy))
            choice = next((free(i) for i in order if free(i)), [])
        if not choice:
            fail(f"node {node['name']}: no free {node['kind']} in island {node['island']}")
        node["instance"] = choice[0]
        node["island"] = re.match(r"spare_(\d+)_", choice[0])[1]
        used.add(choice[0])
    instance_of = {node["name"]: node["instance"] for node in nodes}

    # CONNECTIONS
    # Each node's output net: a new net named after the node, or for a flop the net that its Q
    # already drives in the scan chain, which keeps its chain position.
    output_net, rows, cuts = {}, [], []
    for node in nodes:
        cell, prefix, pins, output = KINDS[node["kind"]]
        current = design.instances[node["instance"]][1]
        if node["kind"] == "flop":
            output_net[node["name"]] = current.get("Q") or fail(f"{node['instance']} has no Q net")
        else:
            if current.get(output):
                fail(f"{node['instance']}/{output} already drives {current[output]}")
            output_net[node["name"]] = f"eco_{node['name']}"
    for node in nodes:
        cell, prefix, pins, output = KINDS[node["kind"]]
        current = design.instances[node["instance"]][1]
        for pin in pins:
            tie = current.get(pin)
            if not tie or not re.match(r"spare_\d+_(lo|hi)$", tie):
                fail(f"{node['instance']}/{pin} is not on its island's tie ({tie})")
            net = node["inputs"][pin]
            net = output_net.get(net, net)
            rows.append(("untie", node["instance"], pin, tie))
            rows.append(("connect", node["instance"], pin, net))
        if node["kind"] != "flop":
            rows.append(("connect", node["instance"], output, output_net[node["name"]]))
        if "/" in node["out"]:
            instance, pin = node["out"].split("/")
            if instance not in design.instances:
                fail(f"node {node['name']}: no instance {instance}")
            old = design.instances[instance][1].get(pin) or fail(f"{node['out']} has no net")
            rows.append(("cut", instance, pin, old))
            rows.append(("connect", instance, pin, output_net[node["name"]]))
            cuts.append((node["name"], node["out"], old))
        elif node["out"]:
            fail(f"node {node['name']}: out names no INSTANCE/PIN")

    # NETS AFTER THE CHANGE
    pins_of = {}
    for net, (instance, pin) in design.driver.items():
        pins_of.setdefault(net, {})[(instance, pin)] = "driver"
    for net, loads in design.loads.items():
        for instance, pin in loads:
            pins_of.setdefault(net, {})[(instance, pin)] = "load"
    for action, instance, pin, net in rows:
        if action in ("untie", "cut"):
            pins_of[net].pop((instance, pin), None)
    for action, instance, pin, net in rows:
        if action == "connect":
            is_output = design.direction(design.instances[instance][0], pin) == "output"
            pins_of.setdefault(net, {})[(instance, pin)] = "driver" if is_output else "load"
    changed = sorted({net for action, _, _, net in rows} - {n for n in pins_of if re.match(r"spare_\d+_(lo|hi)$", n)}
                     | {net for action, _, _, net in rows if action == "untie"})

    # ESTIMATES
    # Length: the spanning tree over the pins. Delay at the slow corner: the driver's table at the
    # input slew above, for the wire's and the pins' capacitance, plus the wire's Elmore delay.
    estimates = {}
    for net in changed:
        pins = pins_of.get(net, {})
        points = [place_of(instance) for instance, _ in pins]
        length = tree_length(points)
        load_ff = sum(caps.get((design.instances[i][0], p), 0.0) * 1000 for (i, p), role in pins.items()
                      if role == "load")
        wire_ff = length * WIRE_FF_PER_UM
        drivers = [(i, p) for (i, p), role in pins.items() if role == "driver"]
        delay = None
        if drivers and design.instances[drivers[0][0]][0] in {k[0] for k in KINDS.values()}:
            cell = design.instances[drivers[0][0]][0]
            found = [tables[(cell, drivers[0][1], kind)][-1] for kind in ("cell_rise", "cell_fall")
                     if (cell, drivers[0][1], kind) in tables]
            if found:
                load_pf = (load_ff + wire_ff) / 1000
                delay = max(lookup(table, INPUT_SLEW_NS, load_pf) for table in found)
                delay += WIRE_OHM_PER_UM * length * (wire_ff / 2 + load_ff) * 1e-6
        estimates[net] = (len(pins), length, load_ff + wire_ff, delay, drivers)

    # LISTS
    with open(args.table, "w") as table:
        table.write("# action\tinstance\tpin\tnet (written by eco/metal/change_list.py)\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    with open(args.list, "w") as out:
        out.write("Metal ECO change list, written by eco/metal/change_list.py from eco/metal/nodes.txt\n")
        out.write(f"and the finished layout {args.def_file}\n\n")
        out.write("NODES\n")
        out.write(f"{'node':22s} {'kind':6s} {'spare instance':20s} {'island':>6s}  inputs -> output\n")
        for node in nodes:
            cell, prefix, pins, output = KINDS[node["kind"]]
            inputs = " ".join(f"{pin}={output_net.get(net, net)}" for pin, net in node["inputs"].items())
            out.write(f"{node['name']:22s} {node['kind']:6s} {node['instance']:20s} {node['island']:>6s}  "
                      f"{inputs} -> {output}={output_net[node['name']]}\n")
        out.write("\nCUTS (pin taken off its net and given the node's output)\n")
        for name, pin, old in cuts:
            out.write(f"{pin:40s} off {old:20s} onto {output_net[name]}\n")
        out.write("\nTIES TAKEN OFF\n")
        for action, instance, pin, net in rows:
            if action == "untie":
                out.write(f"{instance + '/' + pin:40s} off {net}\n")
        out.write("\nNETS (estimates: spanning tree over the pins, "
                  f"{WIRE_FF_PER_UM} fF/um and {WIRE_OHM_PER_UM} ohm/um, input slew {INPUT_SLEW_NS} ns, ss_100C_1v60)\n")
        out.write(f"{'net':28s} {'pins':>4s} {'length um':>10s} {'load fF':>8s} {'delay ns':>9s}  driver\n")
        for net in changed:
            count, length, load, delay, drivers = estimates[net]
            driver = f"{drivers[0][0]}/{drivers[0][1]}" if drivers else "none"
            text = f"{delay:9.3f}" if delay is not None else f"{'-':>9s}"
            out.write(f"{net:28s} {count:4d} {length:10.1f} {load:8.1f} {text}  {driver}\n")
        out.write(f"\nspare cells used {len(used)} in islands {', '.join(sorted({n['island'] for n in nodes}, key=int))}, "
                  f"nets changed {len(changed)}\n")
    print(f"change_list: {len(nodes)} nodes on {len(used)} spare cells, {len(cuts)} cuts, {len(changed)} nets changed")


if __name__ == "__main__":
    main()
