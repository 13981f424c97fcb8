# ---------------------------------------------------------------------------
# heatmap_png.py   Picture of a gcell heat map in CSV
# ---------------------------------------------------------------------------
import argparse
import csv
import struct
import zlib


def colour(percent):
    """Dark blue when empty, through green and yellow, to red at 100%."""
    stops = [(0, (20, 20, 90)), (50, (30, 160, 60)), (80, (230, 210, 40)), (100, (220, 30, 30))]
    percent = min(max(percent, 0.0), 100.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if percent <= high:
            share = (percent - low) / (high - low)
            return bytes(round(a + (b - a) * share) for a, b in zip(first, second))
    return bytes(stops[-1][1])


def write_png(path, rows, width):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + row for row in rows)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, len(rows), 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=int, default=3, help="pixels per gcell")
    arguments = parser.parse_args()

    with open(arguments.csv) as table:
        cells = [(float(row[0]), float(row[1]), float(row[4])) for row in list(csv.reader(table))[1:]]
    xs = sorted({x for x, _, _ in cells})
    ys = sorted({y for _, y, _ in cells})
    column = {x: index for index, x in enumerate(xs)}
    row = {y: index for index, y in enumerate(ys)}
    grid = [[colour(0.0)] * len(xs) for _ in ys]
    for x, y, value in cells:
        grid[row[y]][column[x]] = colour(value)

    # North up: the last row of gcells is the first line of the picture.
    lines = []
    for cells_in_row in reversed(grid):
        line = b"".join(pixel * arguments.scale for pixel in cells_in_row)
        lines.extend([line] * arguments.scale)
    write_png(arguments.png, lines, len(xs) * arguments.scale)

    values = [value for _, _, value in cells]
    print(f"{len(values)} gcells, mean {sum(values) / len(values):.1f}%, "
          f"over 80% {sum(v > 80 for v in values)}, over 100% {sum(v > 100 for v in values)}, worst {max(values):.1f}%")


if __name__ == "__main__":
    main()
