import argparse
import re
import struct
import sys
import zlib

# Draws the gcells of a global route's congestion report over the die and its macros, as a PNG.
# Red marks horizontal congestion, blue vertical, and brighter means more tracks over the adjusted
# capacity.

SCALE = 3


def read_report(path):
    text = open(path).read()
    entries = []
    for block in re.split(r"^(?=violation type:)", text, flags=re.M):
        if not block.strip():
            continue
        kind = re.match(r"violation type: (Horizontal|Vertical) congestion", block)
        figures = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not (kind and figures and box):
            raise ValueError(f"{path}: entry not understood: {block[:120]!r}")
        entries.append((kind[1], *map(int, figures.groups()), *map(float, box.groups())))
    return entries


def read_floorplan(path):
    text = open(path).read()
    die = re.search(r"^die ([\d.]+) x ([\d.]+) um", text, re.M)
    if not die:
        raise ValueError(f"{path} gives no die")
    macros = [(float(x), float(y)) for x, y in re.findall(r"^\S+\s+(?:R0|R180|MX|MY)\s+([\d.]+)\s+([\d.]+)\s+top edge", text, re.M)]
    if not macros:
        raise ValueError(f"{path} gives no macros")
    return float(die[1]), float(die[2]), macros


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro-size", nargs=2, type=float, default=(683.1, 416.54))
    parser.add_argument("report")
    parser.add_argument("floorplan")
    parser.add_argument("image")
    args = parser.parse_args()
    try:
        entries = read_report(args.report)
        die_width, die_height, macros = read_floorplan(args.floorplan)
    except (OSError, ValueError) as error:
        print(f"FAIL  congestion map: {error}")
        return 1

    step = 6.9 / SCALE
    width, height = int(die_width / step) + 1, int(die_height / step) + 1
    pixels = bytearray([16, 16, 16] * width * height)

    def fill(x0, y0, x1, y1, colour, add=False):
        for row in range(max(0, int(y0 / step)), min(height, int(y1 / step) + 1)):
            line = height - 1 - row
            for column in range(max(0, int(x0 / step)), min(width, int(x1 / step) + 1)):
                index = 3 * (line * width + column)
                for channel in range(3):
                    value = pixels[index + channel] + colour[channel] if add else colour[channel]
                    pixels[index + channel] = min(255, value)

    macro_width, macro_height = args.macro_size
    for x, y in macros:
        fill(x, y, x + macro_width, y + macro_height, (70, 90, 70))

    over = {"Horizontal": 0, "Vertical": 0}
    columns = {}
    for kind, capacity, usage, congestion, x0, y0, x1, y1 in entries:
        over[kind] += 1
        level = min(255, 110 + 45 * congestion)
        fill(x0, y0, x1, y1, (level, 0, 0) if kind == "Horizontal" else (0, 0, level), add=True)
        columns[int(x0 // 250) * 250] = columns.get(int(x0 // 250) * 250, 0) + 1
    write_png(args.image, width, height, pixels)

    print(f"gcell edges over the adjusted capacity: {over['Horizontal']} horizontal, {over['Vertical']} vertical")
    print("by 250 um of x: " + ", ".join(f"{x}: {count}" for x, count in sorted(columns.items())))
    print(f"wrote {args.image} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
