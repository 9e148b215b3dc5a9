from facts import Verdicts, run, stage_at_least

TARGET = 45.0
ROOM = 0.5            # points over the target that the band may give
GRID_STEP = 6.9       # the band grows in steps up to this, to keep the macros' top edges on the grid
PLACED_LIMIT = 55.0


def main(facts):
    verdicts = Verdicts()
    core = facts["core"][0]
    area = facts["area"][0]
    width = core["x1"] - core["x0"]
    band = min(macro["y0"] for macro in facts["macro"]) - core["y0"]
    if band <= 0:
        verdicts.rule(False, "the macros leave no band below them")
        return verdicts.finish()

    cells = area["std"] + area["taps"]
    projected = cells + area["pending_scan"]
    ours = 100 * projected / (width * band)
    theirs = 100 * (area["std"] + area["taps"] + area["macros"]) / (width * (core["y1"] - core["y0"]))
    stage = facts["stage"][0]["name"]
    print(f"stage {stage}")
    print(f"band {width:.2f} x {band:.2f} um, core {width:.2f} x {core['y1'] - core['y0']:.2f} um")
    print(f"cells {area['std']:.0f} um2, taps {area['taps']:.0f} um2, scan growth to come {area['pending_scan']:.0f} um2")
    print(f"utilization of the standard-cell region {ours:.2f}%")
    print(f"sign-off utilisation (cells, taps and macros over the core) {theirs:.2f}%")

    if stage_at_least(facts, "place_global"):
        verdicts.rule(ours <= PLACED_LIMIT, f"utilization {ours:.2f}% is at most {PLACED_LIMIT}% after placement")
    else:
        shortest = projected / ((TARGET + ROOM) / 100 * width)
        lowest = (TARGET + ROOM) * shortest / (shortest + GRID_STEP)
        verdicts.rule(lowest <= ours <= TARGET + ROOM,
                      f"utilization {ours:.2f}% lies between {lowest:.2f}% and {TARGET + ROOM:.2f}%")
    return verdicts.finish()


if __name__ == "__main__":
    run(main)
