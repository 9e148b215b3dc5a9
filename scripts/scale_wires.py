import argparse
import pathlib
import re
import sys

# OpenRCX numbers the kit's routing layers from li1 up.
RULE_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CAPACITANCE_TABLES = {"OVER", "UNDER", "DIAGUNDER", "OVERUNDER"}
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class Unreadable(Exception):
    pass


def parse_scales(pairs):
    scales = {}
    for pair in pairs:
        match = re.fullmatch(rf"(\w+)=({NUMBER})", pair)
        if not match:
            raise Unreadable(f"cannot read the scale '{pair}', expected LAYER=FACTOR")
        scales[match[1]] = float(match[2])
    unknown = sorted(set(scales) - set(RULE_LAYERS))
    if unknown:
        raise Unreadable(f"no such routing layer: {', '.join(unknown)}")
    return scales


def read_rules(lines, scales):
    """Coupling and fringe columns of each capacitance table, by the layer of the wire it describes."""
    out = []
    scaled = dict.fromkeys(scales, 0)
    layer_count = None
    table = None
    remaining = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        text = line.strip()
        where = f"line {index + 1}"
        index += 1
        if table and remaining:
            fields = text.split()
            if len(fields) != 4 or not all(re.fullmatch(NUMBER, field) for field in fields):
                raise Unreadable(f"{where}: expected four numbers in a table, got '{text}'")
            layer, kind = table
            if kind in CAPACITANCE_TABLES and layer in scales:
                fields[1] = f"{float(fields[1]) * scales[layer]:g}"
                fields[2] = f"{float(fields[2]) * scales[layer]:g}"
                scaled[layer] += 1
                line = " ".join(fields)
            remaining -= 1
            out.append(line)
            continue
        if table:
            if text != "END DIST":
                raise Unreadable(f"{where}: expected 'END DIST', got '{text}'")
            table = None
            out.append(line)
            continue
        match = re.fullmatch(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)( \d+( UNDER \d+)?)?", text)
        if match:
            metal = int(match[1])
            if not 1 <= metal <= len(RULE_LAYERS):
                raise Unreadable(f"{where}: Metal {metal} is not a routing layer of the kit")
            out.append(line)
            if match[3]:
                header = lines[index].strip() if index < len(lines) else ""
                count = re.fullmatch(rf"DIST count (\d+) width {NUMBER}", header)
                if not count:
                    raise Unreadable(f"line {index + 1}: expected 'DIST count N width W', got '{header}'")
                out.append(lines[index])
                index += 1
                table = (RULE_LAYERS[metal - 1], match[2])
                remaining = int(count[1])
            continue
        match = re.fullmatch(r"LayerCount (\d+)", text)
        if match:
            layer_count = int(match[1])
            out.append(line)
            continue
        if (text in ("", "Extraction Rules for OpenRCX", "DIAGMODEL ON")
                or re.fullmatch(rf"WIDTH Table \d+ entries:(\s+{NUMBER})*", text)
                or re.fullmatch(rf"DensityRate {NUMBER}\s+{NUMBER}", text)
                or re.fullmatch(r"(END )?DensityModel \d+", text)):
            out.append(line)
            continue
        raise Unreadable(f"{where}: cannot read '{text}'")
    if table:
        raise Unreadable(f"the file ends inside a table of {table[0]}")
    if layer_count != len(RULE_LAYERS):
        raise Unreadable(f"LayerCount is {layer_count}, the kit has {len(RULE_LAYERS)} routing layers")
    return out, scaled


def read_setrc(lines, scales):
    out = []
    scaled = dict.fromkeys(scales, 0)
    for number, line in enumerate(lines, 1):
        text = line.strip()
        match = re.fullmatch(rf"set_layer_rc -layer (\S+) -capacitance ({NUMBER}) -resistance ({NUMBER})", text)
        if match:
            layer = match[1]
            if layer not in RULE_LAYERS:
                raise Unreadable(f"line {number}: {layer} is not a routing layer of the kit")
            if layer in scales:
                line = f"set_layer_rc -layer {layer} -capacitance {float(match[2]) * scales[layer]:.6g} -resistance {match[3]}"
                scaled[layer] += 1
            out.append(line)
            continue
        if (text == "" or text.startswith("#")
                or re.fullmatch(rf"set_layer_rc -via \S+ -resistance {NUMBER}", text)
                or re.fullmatch(r"set_wire_rc -(signal|clock) -layer \S+", text)):
            out.append(line)
            continue
        raise Unreadable(f"line {number}: cannot read '{text}'")
    return out, scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["rules", "setrc"])
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--scale", action="append", required=True, help="LAYER=FACTOR on wire capacitance")
    args = parser.parse_args()
    try:
        scales = parse_scales(args.scale)
        lines = pathlib.Path(args.source).read_text().splitlines()
        reader = read_rules if args.kind == "rules" else read_setrc
        out, scaled = reader(lines, scales)
        missing = [layer for layer, count in scaled.items() if not count]
        if missing:
            raise Unreadable(f"no capacitance of {', '.join(missing)} found")
    except (Unreadable, OSError) as error:
        print(f"ERROR {args.source}: {error}")
        return 2
    note = f"# Written by scripts/scale_wires.py from {args.source}"
    if args.kind == "setrc":
        out.insert(0, note)
    pathlib.Path(args.out).write_text("\n".join(out) + "\n")
    print(f"{args.out}: " + ", ".join(f"{layer} x{scales[layer]:g} ({scaled[layer]} values)" for layer in scales))
    return 0


if __name__ == "__main__":
    sys.exit(main())
