import argparse
import collections
import re
import sys

LEFT_OUT = re.compile(r"__(fill|decap|tapvpwrvgnd)_")


def section(lines, name, path):
    starts = [index for index, line in enumerate(lines) if re.match(rf"{name} [0-9]+ ;$", line)]
    if len(starts) != 1:
        raise ValueError(f"{path} has {len(starts)} {name} sections")
    for end in range(starts[0] + 1, len(lines)):
        if lines[end] == f"END {name}":
            return int(lines[starts[0]].split()[1]), lines[starts[0] + 1:end]
    raise ValueError(f"{path} has no END {name}")


def read_def(path):
    lines = open(path).read().splitlines()
    declared, body = section(lines, "COMPONENTS", path)
    components = {}
    for line in body:
        match = re.match(r"\s*- (\S+) (\S+)(.*) ;$", line)
        if not match:
            raise ValueError(f"{path}: cannot read the component line {line!r}")
        components[match[1]] = (match[2], " ".join(match[3].split()))
    if len(components) != declared:
        raise ValueError(f"{path} declares {declared} components and lists {len(components)}")

    declared, body = section(lines, "NETS", path)
    nets = {}
    name = None
    for line in body:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            name = match[1]
            nets[name] = []
        elif name is None:
            raise ValueError(f"{path}: net text before the first net: {line!r}")
        nets[name].append(line.strip())
    if len(nets) != declared:
        raise ValueError(f"{path} declares {declared} nets and lists {len(nets)}")
    return components, {name: " ".join(text) for name, text in nets.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()
    try:
        start_cells, start_nets = read_def(args.start)
        final_cells, final_nets = read_def(args.final)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 2

    def kept(cells):
        return {name: value for name, value in cells.items() if not LEFT_OUT.search(value[0])}

    start_cells, final_cells = kept(start_cells), kept(final_cells)
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    common = set(start_cells) & set(final_cells)
    resized = [name for name in common if start_cells[name][0] != final_cells[name][0]]
    moved = [name for name in common if start_cells[name][1] != final_cells[name][1]]
    rerouted = [name for name in set(start_nets) & set(final_nets) if start_nets[name] != final_nets[name]]

    print(f"cells (fill, decap and taps left out): {len(start_cells)} at the start, {len(final_cells)} at the end")
    print(f"cells added {len(added)}")
    print(f"cells removed {len(removed)}")
    print(f"cells resized or swapped {len(resized)}")
    print(f"cells moved {len(moved)}")
    print(f"nets added {len(set(final_nets) - set(start_nets))}")
    print(f"nets removed {len(set(start_nets) - set(final_nets))}")
    print(f"nets rerouted or reconnected {len(rerouted)}")
    masters = collections.Counter(final_cells[name][0] for name in added)
    print("added cells by type:")
    for master, count in masters.most_common(12):
        print(f"  {master:40s} {count:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
