from facts import Verdicts, run, stage_at_least

# Cells with their scan growth, taps and macros over the core, at the floorplan
TARGET = (44.0, 46.0)
ASPECT = (1.95, 2.05)
PLACED_LIMIT = 50.0

# The compact and three-lane derivatives bound the die, not the utilization, which is printed with
# the spare cells counted in.
COMPACT_ASPECT = (2.0, 2.5)
DIE_AREA = {"compact": 4100000.0, "lane3": 3640000.0}


def main(facts):
    verdicts = Verdicts()
    core = facts["core"][0]
    die = facts["die"][0]
    area = facts["area"][0]
    width = core["x1"] - core["x0"]
    height = core["y1"] - core["y0"]
    if width <= 0 or height <= 0:
        verdicts.rule(False, "the core has an area")
        return verdicts.finish()

    core_area = width * height
    outline = facts["settings"].get("OUTLINE")
    bounded = outline in DIE_AREA
    spares_to_come = 0.0
    if bounded and area.get("spares", 0.0) == 0.0:
        spares_to_come = float(facts["settings"].get("SPARE_SHARE", "nan")) * area["std"]
    utilization = 100 * (area["std"] + area["pending_scan"] + spares_to_come + area["taps"] + area["macros"]) / core_area
    rows = 100 * (area["std"] + area["pending_scan"] + area["taps"]) / (core_area - area["macros"])
    aspect = (die["x1"] - die["x0"]) / (die["y1"] - die["y0"])
    stage = facts["stage"][0]["name"]
    print(f"stage {stage}")
    print(f"die {die['x1'] - die['x0']:.2f} x {die['y1'] - die['y0']:.2f} um, aspect {aspect:.3f}, "
          f"area {(die['x1'] - die['x0']) * (die['y1'] - die['y0']):.0f} um2")
    print(f"cells {area['std']:.0f} um2, taps {area['taps']:.0f} um2, macros {area['macros']:.0f} um2, "
          f"scan growth to come {area['pending_scan']:.0f} um2")
    if bounded:
        die_area = (die['x1'] - die['x0']) * (die['y1'] - die['y0'])
        print(f"spare cells {area.get('spares', 0.0):.0f} um2, to come {spares_to_come:.0f} um2")
        print(f"utilization (cells, spares, taps and macros over the core) {utilization:.2f}% "
              f"in a die of {die_area:.0f} um2")
        verdicts.rule(utilization == utilization, "the spare share is known")
        verdicts.rule(COMPACT_ASPECT[0] <= aspect <= COMPACT_ASPECT[1],
                      f"aspect {aspect:.3f} lies between {COMPACT_ASPECT[0]} and {COMPACT_ASPECT[1]}")
        verdicts.rule(die_area <= DIE_AREA[outline], f"die area {die_area:.0f} um2 is at most {DIE_AREA[outline]:.0f} um2")
        verdicts.rule(die['x1'] - die['x0'] > die['y1'] - die['y0'], "the long edge lies south")
        return verdicts.finish()
    print(f"utilization (cells, taps and macros over the core) {utilization:.2f}%")
    print(f"cells and taps over the core outside the macros {rows:.2f}%")

    verdicts.rule(ASPECT[0] <= aspect <= ASPECT[1], f"aspect {aspect:.3f} lies between {ASPECT[0]} and {ASPECT[1]}")
    if stage_at_least(facts, "place_global"):
        verdicts.rule(utilization <= PLACED_LIMIT, f"utilization {utilization:.2f}% is at most {PLACED_LIMIT}% after placement")
    else:
        verdicts.rule(TARGET[0] <= utilization <= TARGET[1],
                      f"utilization {utilization:.2f}% lies between {TARGET[0]}% and {TARGET[1]}%")
    return verdicts.finish()


if __name__ == "__main__":
    run(main)
