import argparse
import re
import sys

from congestion_map import write_png
from unit_cells import TOP, UNITS, Unreadable, attribute, read_liberty, read_netlist

# Draws the placed cells of a layout as a PNG, each coloured by its unit (unit_cells.py), over the
# macros in grey. The legend goes to the standard output.

COLOURS = {
    "input stage": (255, 255, 255),
    "line assigner": (230, 60, 60),
    "fit lanes": (60, 200, 80),
    "join": (240, 200, 40),
    "calibration lanes": (70, 130, 255),
    "packer": (240, 120, 220),
    "configuration": (80, 220, 230),
    "prediction memory wrappers": (255, 150, 40),
    "calibration memory wrappers": (170, 110, 255),
    "reset synchronizers": (160, 160, 160),
    TOP: (120, 120, 120),
}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_placement(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    dbu = die = None
    places = {}
    inside = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = int(words[3])
        elif words[0] == "DIEAREA":
            values = [int(word) for word in words if word.lstrip("-").isdigit()]
            die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
        elif words[0] == "COMPONENTS":
            inside = True
        elif inside and words[:2] == ["END", "COMPONENTS"]:
            inside = False
        elif inside and words[0] == "-":
            match = COMPONENT.match(line)
            if not match:
                raise Unreadable(f"{path}:{number}: component not placed or not understood: {line.strip()[:100]}")
            name, master, x, y, orient = match.groups()
            places[name.replace("\\", "")] = (master, int(x), int(y), orient)
    if dbu is None or die is None or not places:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or placed COMPONENTS")
    return dbu, die, places


def main():
    parser = argparse.ArgumentParser(description="Placed cells coloured by unit.")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the cells and macros (repeat)")
    parser.add_argument("--macro-size", nargs=2, type=float, default=(683.1, 416.54))
    parser.add_argument("--step", type=float, default=2.0, help="um a pixel")
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("image")
    args = parser.parse_args()
    try:
        cells = {}
        for path in args.lib:
            read_liberty(path, cells)
        instances = read_netlist(args.netlist, cells)
        dbu, die, places = read_placement(args.def_file)
    except Unreadable as error:
        print(f"unit_map: {error}", file=sys.stderr)
        return 1
    missing = [name for name in instances if name not in places]
    if missing:
        print(f"unit_map: {len(missing)} cells of the netlist are not placed in the DEF ({missing[0]})", file=sys.stderr)
        return 1
    units = attribute(instances, cells)

    width = int((die[2] - die[0]) / dbu / args.step) + 1
    height = int((die[3] - die[1]) / dbu / args.step) + 1
    pixels = bytearray([16, 16, 16] * width * height)

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 / args.step)), min(height, int(y1 / args.step) + 1)):
            line = height - 1 - row
            for column in range(max(0, int(x0 / args.step)), min(width, int(x1 / args.step) + 1)):
                pixels[3 * (line * width + column):3 * (line * width + column) + 3] = bytes(colour)

    macro_width, macro_height = args.macro_size
    for name, (master, x, y, orient) in places.items():
        if master in cells and cells[master]["memory"]:
            x0, y0 = (x - die[0]) / dbu, (y - die[1]) / dbu
            fill(x0, y0, x0 + macro_width, y0 + macro_height, (70, 90, 70))
    counts = {}
    for name, unit in units.items():
        if cells[instances[name][0]]["memory"]:
            continue
        master, x, y, orient = places[name]
        column = int((x - die[0]) / dbu / args.step)
        line = height - 1 - int((y - die[1]) / dbu / args.step)
        if 0 <= column < width and 0 <= line < height:
            pixels[3 * (line * width + column):3 * (line * width + column) + 3] = bytes(COLOURS[unit])
        counts[unit] = counts.get(unit, 0) + 1
    write_png(args.image, width, height, pixels)

    for unit in [name for name, _ in UNITS] + [TOP]:
        if unit in counts:
            print(f"{unit:<30} {counts[unit]:>7} cells  rgb{COLOURS[unit]}")
    print(f"wrote {args.image} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
