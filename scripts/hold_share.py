import argparse
import os
import re
import sys

LIMIT = 0.08
HOLD_BUFFER = re.compile(r"hold[0-9]+$")
LEFT_OUT = re.compile(r"__(fill|decap)_")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)(\s+\w+)?\s*;", body, re.M)
            if not size or not kind:
                raise ValueError(f"{path}: macro {name} has no SIZE or CLASS")
            sizes[name] = (float(size[1]) * float(size[2]), kind[1], (kind[2] or "").strip())
    return sizes


def read_components(path):
    lines = open(path).read().splitlines()
    starts = [index for index, line in enumerate(lines) if re.match(r"COMPONENTS [0-9]+ ;$", line)]
    if len(starts) != 1:
        raise ValueError(f"{path} has {len(starts)} COMPONENTS sections")
    declared = int(lines[starts[0]].split()[1])
    components = []
    for index in range(starts[0] + 1, len(lines)):
        line = lines[index].strip()
        if line == "END COMPONENTS":
            break
        match = re.match(r"- (\S+) (\S+)( \+.*)? ;$", line)
        if not match:
            raise ValueError(f"{path}, line {index + 1} is not understood: {line!r}")
        components.append((match[1], match[2]))
    else:
        raise ValueError(f"{path} has no END COMPONENTS")
    if len(components) != declared:
        raise ValueError(f"{path} declares {declared} components and lists {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append",
                        help="LEF with the cells' sizes; default the SC_LEF and SRAM_LEF of the environment")
    parser.add_argument("def_file")
    args = parser.parse_args()

    lefs = args.lef or [os.environ.get(name, "") for name in ("SC_LEF", "SRAM_LEF")]
    try:
        if not all(lefs):
            raise ValueError("no LEF given, and SC_LEF or SRAM_LEF is unset")
        sizes = read_sizes(lefs)
        components = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL  cannot read the layout: {error}")
        return 2

    unknown = sorted({master for _, master in components if master not in sizes})
    if unknown:
        print(f"FAIL  {len(unknown)} masters have no size: {', '.join(unknown[:5])}")
        return 2
    cell_area = hold_area = 0.0
    hold_count = 0
    for name, master in components:
        area, kind, subclass = sizes[master]
        if kind != "CORE" or subclass == "SPACER" or LEFT_OUT.search(master):
            continue
        cell_area += area
        if HOLD_BUFFER.match(name):
            hold_area += area
            hold_count += 1
    if cell_area == 0:
        print(f"FAIL  {args.def_file} holds no standard cells")
        return 2

    share = hold_area / cell_area
    print(f"hold buffers {hold_count}, {hold_area:,.0f} um2")
    print(f"cell area {cell_area:,.0f} um2, taps included, fill and decap left out")
    verdict = "PASS" if share < LIMIT else "FAIL"
    print(f"{verdict}  hold buffers take {100 * share:.2f}% of the cell area (limit under {100 * LIMIT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
