import re

from facts import Verdicts, run, stage_at_least

# FLOORPLAN TARGETS
MARGIN = 40.0
ROW_CHANNEL = 100.0
COLUMN_CHANNEL = 60.0   # at least
# Derivatives plan their column channels in um, and their row channel is 80 um.
PLANNED_CHANNELS = {"compact": (76.0, 68.0, 72.0), "lane3": (52.0, 44.0, 36.0)}
COMPACT_ROW_CHANNEL = 80.0
GRID_STEP = 6.9
TOP_EDGE_SPAN = (0.8, 1.5)
RELEASE_MACROS = {
    "u_pmem0.u_macro": (0, 0, "MY"),
    "u_pmem1.u_macro": (0, 1, "MY"),
    "u_pmem2.u_macro": (1, 0, "R0"),
    "u_pmem3.u_macro": (1, 1, "R0"),
    "u_cmem0.u_macro": (2, 0, "MX"),
    "u_cmem2.u_macro": (2, 1, "MX"),
    "u_cmem1.u_macro": (3, 0, "R180"),
    "u_cmem3.u_macro": (3, 1, "R180"),
}
# The three-lane derivative leaves the lower slot of the second column to the input stage and the
# assigner.
LANE3_MACROS = {
    "u_pmem0.u_macro": (0, 0, "MY"),
    "u_pmem1.u_macro": (0, 1, "MY"),
    "u_pmem2.u_macro": (1, 1, "MY"),
    "u_pmem3.u_macro": (2, 1, "R0"),
    "u_cmem0.u_macro": (2, 0, "MX"),
    "u_cmem1.u_macro": (3, 0, "R180"),
    "u_cmem2.u_macro": (3, 1, "R180"),
}
CHANNEL_DENSITY_LIMIT = 0.40
DRIVER_REACH = 40.0
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLY_PIN_LAYER = "met5"
SETTINGS = {"MIN_ROUTING_LAYER": "met1", "MAX_ROUTING_LAYER": "met4", "CORE_UTILIZATION": "45",
            "CORE_ASPECT": "2.0", "MACRO_MARGIN": "40", "MACRO_ROW_CHANNEL": "100", "SCAN_CHAINS": "8"}
SCAN_CHAINS = 8
SCAN_BALANCE = 0.05
SCAN_ENABLE_PORT_LOADS = 16
EPSILON = 0.006


def bus_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


def check_settings(facts, verdicts):
    settings = facts["settings"]
    targets = dict(SETTINGS)
    if settings.get("OUTLINE") in PLANNED_CHANNELS:
        targets["MACRO_ROW_CHANNEL"] = f"{COMPACT_ROW_CHANNEL:.0f}"
    for name, wanted in targets.items():
        verdicts.rule(settings.get(name) == wanted, f"setting {name} is {wanted} (flow has {settings.get(name)})")
    verdicts.rule(settings.get("MIN_CLK_ROUTING_LAYER") in SIGNAL_LAYERS,
                  f"clock routing starts on a signal layer ({settings.get('MIN_CLK_ROUTING_LAYER')})")
    verdicts.rule(float(settings.get("SCAN_BALANCE", "1")) <= SCAN_BALANCE, f"setting SCAN_BALANCE is at most {SCAN_BALANCE}")
    verdicts.rule(float(settings.get("DRIVER_REACH", "1e9")) <= DRIVER_REACH, f"setting DRIVER_REACH is at most {DRIVER_REACH}")


def check_macros(facts, verdicts):
    core = facts["core"][0]
    outline = facts["settings"].get("OUTLINE")
    plan = LANE3_MACROS if outline == "lane3" else RELEASE_MACROS
    macros = {}
    for macro in facts["macro"]:
        names = [name for name in plan if macro["name"] == name or macro["name"].endswith("." + name)]
        verdicts.rule(len(names) == 1, f"macro {macro['name']} has a place in the floorplan")
        if len(names) == 1:
            macros[names[0]] = macro
    verdicts.rule(set(macros) == set(plan) and len(facts["macro"]) == len(plan),
                  f"the macros are exactly {', '.join(sorted(plan))}")
    placed = macros
    for name, macro in sorted(placed.items()):
        column, row, orient = plan[name]
        verdicts.rule(macro["orient"] == orient, f"macro {name} is {orient} (layout has {macro['orient']})")
        verdicts.rule(macro["status"] in ("FIRM", "LOCKED", "COVER"), f"macro {name} is fixed ({macro['status']})")
        inside = (macro["x0"] >= core["x0"] - EPSILON and macro["y0"] >= core["y0"] - EPSILON
                  and macro["x1"] <= core["x1"] + EPSILON and macro["y1"] <= core["y1"] + EPSILON)
        verdicts.rule(inside, f"macro {name} lies inside the core")
        offset = macro["y1"] % GRID_STEP
        verdicts.rule(TOP_EDGE_SPAN[0] - EPSILON <= offset <= TOP_EDGE_SPAN[1] + EPSILON,
                      f"macro {name} has its top edge {offset:.2f} um above a {GRID_STEP} um grid line "
                      f"({TOP_EDGE_SPAN[0]} to {TOP_EDGE_SPAN[1]})")
    if len(placed) != len(plan):
        return

    # A derivative's outline has column channels of planned widths, which its settings give as shares.
    compact = None
    if outline in PLANNED_CHANNELS:
        planned = PLANNED_CHANNELS[outline]
        compact = [float(width) for width in facts["settings"].get("MACRO_CHANNEL_SHARES", "").split()]
        verdicts.rule(compact == list(planned), f"column channels are planned at {planned} um ({compact})")
        if compact != list(planned):
            return
    columns = max(column for column, _, _ in plan.values()) + 1
    rows = max(row for _, row, _ in plan.values()) + 1
    grid = {(column, row): dict(placed[name], name=name) for name, (column, row, _) in plan.items()}
    # A slot without a macro is judged through the macros of its column and row.
    for column in range(columns):
        for row in range(rows):
            macro = grid.get((column, row))
            if macro is None:
                continue
            if column + 1 < columns and (column + 1, row) in grid:
                gap = grid[column + 1, row]["x0"] - macro["x1"]
                if compact:
                    planned = compact[column]
                    verdicts.rule(planned - EPSILON <= gap <= planned + 0.5,
                                  f"channel of {gap:.2f} um east of {macro['name']} is the planned {planned:.0f} um")
                else:
                    verdicts.rule(gap >= COLUMN_CHANNEL - EPSILON,
                                  f"channel of {gap:.2f} um east of {macro['name']} is at least {COLUMN_CHANNEL} um")
            if row + 1 < rows and (column, row + 1) in grid:
                gap = grid[column, row + 1]["y0"] - macro["y1"]
                row_channel = COMPACT_ROW_CHANNEL if compact else ROW_CHANNEL
                verdicts.rule(row_channel - EPSILON <= gap <= row_channel + GRID_STEP + EPSILON,
                              f"channel of {gap:.2f} um north of {macro['name']} is {row_channel} um to a grid step more")
            first = min(other for other in grid if other[0] == column)
            if first != (column, row):
                verdicts.rule(abs(macro["x0"] - grid[first]["x0"]) <= EPSILON, f"{macro['name']} stands in its column")
            first = min(other for other in grid if other[1] == row)
            if first != (column, row):
                verdicts.rule(abs(macro["y0"] - grid[first]["y0"]) <= EPSILON, f"{macro['name']} stands in its row")

    site = facts["site"][0]
    west = min(macro["x0"] for macro in placed.values()) - core["x0"]
    east = core["x1"] - max(macro["x1"] for macro in placed.values())
    north = core["y1"] - max(macro["y1"] for macro in placed.values())
    verdicts.rule(abs(west - MARGIN) <= EPSILON, f"west margin {west:.2f} um is {MARGIN} um")
    verdicts.rule(MARGIN - EPSILON <= east <= MARGIN + site["width"] + EPSILON, f"east margin {east:.2f} um is {MARGIN} um to a site more")
    verdicts.rule(MARGIN - EPSILON <= north <= MARGIN + GRID_STEP + site["height"] + EPSILON,
                  f"north margin {north:.2f} um is {MARGIN} um to a grid step and a row more")


def covered(region, blockage):
    return (blockage["x0"] <= region["x0"] + EPSILON and blockage["y0"] <= region["y0"] + EPSILON
            and blockage["x1"] >= region["x1"] - EPSILON and blockage["y1"] >= region["y1"] - EPSILON)


def check_keepouts(facts, verdicts):
    density_limit = float(facts["settings"].get("CHANNEL_DENSITY", "100"))
    verdicts.rule(len(facts["region"]) > 0, "the channels and margins are known")
    for region in facts["region"]:
        partial = [blockage for blockage in facts["blockage"] if covered(region, blockage)
                   and (0 < blockage["density"] <= density_limit or blockage["soft"] == 1)]
        verdicts.rule(bool(partial), f"{region['name']} lies under a partial or soft blockage")
        if stage_at_least(facts, "place_global"):
            density = region["cells"] / ((region["x1"] - region["x0"]) * (region["y1"] - region["y0"]))
            verdicts.rule(density <= CHANNEL_DENSITY_LIMIT,
                          f"{region['name']} holds cells at {100 * density:.1f}% (at most {100 * CHANNEL_DENSITY_LIMIT:.0f}%)")


def check_pins(facts, verdicts):
    die = facts["die"][0]
    middle = (die["x0"] + die["x1"]) / 2
    signals = {}
    supplies = {}
    for pin in facts["pin"]:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.setdefault(pin["name"], set()).add(pin["layer"])
            continue
        if pin["layer"] == "none":
            verdicts.rule(False, f"port {pin['name']} is placed")
            continue
        if len(pin["rest"]) != 4:
            verdicts.rule(False, f"port {pin['name']} has a box")
            continue
        x0, y0, x1, y1 = map(float, pin["rest"])
        signals[pin["name"]] = (pin["layer"], (x0 + x1) / 2, (y0 + y1) / 2)

    bad_layers = sorted(name for name, (layer, _, _) in signals.items() if layer not in SIGNAL_LAYERS)
    verdicts.rule(not bad_layers, f"signal pins lie on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}" + (f" ({', '.join(bad_layers[:5])})" if bad_layers else ""))

    def edge(x, y):
        distances = {"south": y - die["y0"], "north": die["y1"] - y, "west": x - die["x0"], "east": die["x1"] - x}
        return min(distances, key=distances.get)

    for prefix, side, half in (("col_", "south", "west"), ("prof_", "south", "east")):
        names = [name for name in signals if name.startswith(prefix)]
        wrong = [name for name in names if edge(*signals[name][1:]) != side
                 or (signals[name][1] < middle) != (half == "west")]
        verdicts.rule(not wrong, f"{prefix}* pins lie on the {half} half of the {side} edge" + (f" ({', '.join(sorted(wrong)[:5])})" if wrong else ""))
        ordered = sorted(names, key=lambda name: (bus_bit(name)[1] is not None, bus_bit(name)[1] or 0))
        positions = [signals[name][1] for name in ordered]
        verdicts.rule(positions == sorted(positions), f"{prefix}* pins run in bus order from west to east")
    others = [name for name in signals if not name.startswith(("col_", "prof_"))]
    wrong = [name for name in others if edge(*signals[name][1:]) != "west"]
    verdicts.rule(not wrong, "AXI, clock, reset and test pins lie on the west edge" + (f" ({', '.join(sorted(wrong)[:5])})" if wrong else ""))
    buses = {}
    for name in others:
        bus, bit = bus_bit(name)
        if bit is not None:
            buses.setdefault(bus, []).append((bit, signals[name][2]))
    unordered = [bus for bus, bits in buses.items() if [y for _, y in sorted(bits)] != sorted(y for _, y in bits)]
    verdicts.rule(not unordered, "west-edge buses run in bus order from south to north" + (f" ({', '.join(sorted(unordered))})" if unordered else ""))

    if stage_at_least(facts, "pdn"):
        verdicts.rule(set(supplies) >= {"VDD", "VSS"}, "VDD and VSS have block pins")
        for name, layers in sorted(supplies.items()):
            verdicts.rule(layers == {SUPPLY_PIN_LAYER}, f"supply pins of {name} lie on {SUPPLY_PIN_LAYER} ({', '.join(sorted(layers))})")


def check_drivers(facts, verdicts):
    pins = facts["address_pin"]
    verdicts.rule(len(pins) > 0, "the SRAM address pins are known")
    used = [pin for pin in pins if pin["kind"] != "constant"]
    other = [pin["name"] for pin in used if pin["kind"] != "driver"]
    verdicts.rule(not other, "every used SRAM address pin has its own inverter" + (f" ({', '.join(other[:5])})" if other else ""))
    far = [f"{pin['name']} {pin['reach']:.1f} um" for pin in used if pin["kind"] == "driver" and pin["reach"] > DRIVER_REACH]
    verdicts.rule(not far, f"address inverters lie within {DRIVER_REACH} um of their pins" + (f" ({', '.join(far[:5])})" if far else ""))
    loose = [pin["name"] for pin in used if pin["kind"] == "driver" and pin["status"] not in ("FIRM", "LOCKED")]
    verdicts.rule(not loose, "address inverters are fixed" + (f" ({', '.join(loose[:5])})" if loose else ""))
    unused = sorted({pin["name"].split("/")[0] for pin in pins if pin["kind"] == "constant" and "/addr0" in pin["name"]})
    verdicts.rule(not unused, "port 0 of every SRAM is addressed" + (f" ({', '.join(unused)})" if unused else ""))


def check_scan(facts, verdicts):
    summary = facts["scan_summary"]
    if not stage_at_least(facts, "scan_stitch"):
        verdicts.note("scan chains are stitched after global placement, so they are not judged at this stage")
        return
    verdicts.rule(summary.get("stitched") == 1, "the scan chains are stitched")
    chains = sorted(facts["chain"], key=lambda chain: chain["index"])
    verdicts.rule(len(chains) == SCAN_CHAINS, f"{len(chains)} chains, {SCAN_CHAINS} wanted")
    if not chains:
        return
    for chain in chains:
        index = chain["index"]
        verdicts.rule(chain.get("end") == f"scan_out[{index}]", f"chain {index} runs from scan_in[{index}] to scan_out[{index}] (ends at {chain.get('end')})")
        verdicts.rule(chain.get("unlatched") == 0, f"chain {index} changes clock only behind a lockup latch ({chain.get('changes')} changes, {chain.get('unlatched')} without)")
        verdicts.rule(chain.get("broken_synchronizers") == 0, f"chain {index} runs through each synchronizer from its first stage to its last")
        verdicts.rule(chain.get("ends_on_first_stage") == 0, f"chain {index} does not end on a synchronizer's first stage")
    lengths = [chain.get("flops", 0) for chain in chains]
    verdicts.rule(min(lengths) > 0 and max(lengths) <= (1 + SCAN_BALANCE) * min(lengths),
                  f"chains of {min(lengths)} to {max(lengths)} flops are balanced within {100 * SCAN_BALANCE:.0f}%")
    verdicts.rule(sum(lengths) == summary.get("flops") == summary.get("on_chains"),
                  f"every scan flop is on one chain ({sum(lengths)} stitched, {summary.get('flops')} scan flops)")

    if stage_at_least(facts, "place_detail"):
        enable = facts["scan_enable"][0] if facts["scan_enable"] else {}
        verdicts.rule(bool(enable), "the scan enable's tree is known")
        if enable:
            verdicts.rule(enable["port_loads"] <= SCAN_ENABLE_PORT_LOADS and enable["buffers"] > 0,
                          f"scan_en drives a buffer tree ({enable['port_loads']:.0f} loads on the port, {enable['buffers']:.0f} buffers)")
            verdicts.rule(enable["reached"] == enable["select_pins"] and enable["inverted"] == 0,
                          f"the tree reaches all {enable['select_pins']:.0f} scan selects upright ({enable['reached']:.0f} reached, {enable['inverted']:.0f} inverted)")


def main(facts):
    verdicts = Verdicts()
    print(f"stage {facts['stage'][0]['name']}")
    check_settings(facts, verdicts)
    check_macros(facts, verdicts)
    check_keepouts(facts, verdicts)
    check_pins(facts, verdicts)
    check_drivers(facts, verdicts)
    check_scan(facts, verdicts)
    return verdicts.finish()


if __name__ == "__main__":
    run(main)
