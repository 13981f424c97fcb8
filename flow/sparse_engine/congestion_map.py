# ---------------------------------------------------------------------------
# congestion_map.py   Gcell map of a global route's congestion report
# ---------------------------------------------------------------------------
import argparse
import re


def die_area(def_file):
    with open(def_file) as layout:
        text = layout.read(1 << 20)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    x_low, y_low, x_high, y_high = (int(value) / units for value in corners)
    return x_low, y_low, x_high, y_high


def congested_gcells(report):
    """Usage over capacity in percent of each reported gcell, the worst layer's."""
    found = {}
    entry = re.compile(
        r"comment: capacity:(\d+) usage:(\d+) congestion:\d+\s*"
        r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(report) as lines:
        for capacity, usage, x_low, y_low, x_high, y_high in entry.findall(lines.read()):
            box = tuple(round(float(value), 4) for value in (x_low, y_low, x_high, y_high))
            percent = 100.0 * int(usage) / max(int(capacity), 1)
            found[box] = max(found.get(box, 0.0), percent)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="congestion report of global_route")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that gives the die")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size in um")
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    x_low, y_low, x_high, y_high = die_area(arguments.def_file)
    gcells = congested_gcells(arguments.report)
    size = arguments.gcell
    columns = int((x_high - x_low) / size + 0.999)
    rows = int((y_high - y_low) / size + 0.999)

    # Every gcell of the die is written, so that the picture keeps its shape;
    # those the report leaves out are within their adjusted capacity.
    values = {}
    for (left, bottom, _, _), percent in gcells.items():
        key = (int((left - x_low) / size + 0.5), int((bottom - y_low) / size + 0.5))
        values[key] = max(values.get(key, 0.0), percent)
    with open(arguments.csv, "w") as table:
        table.write("x0,y0,x1,y1,percent\n")
        for row in range(rows):
            for column in range(columns):
                x = x_low + column * size
                y = y_low + row * size
                table.write(f"{x:.3f},{y:.3f},{x + size:.3f},{y + size:.3f},{values.get((column, row), 0.0):.1f}\n")
    print(f"congestion_map: {len(gcells)} gcells over their adjusted capacity")


if __name__ == "__main__":
    main()
