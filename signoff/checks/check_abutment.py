#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_abutment.py   Pin conflicts between two engines abutted north-south
# ---------------------------------------------------------------------------

import argparse
import math
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF: minimum spacing per routing layer
# ---------------------------------------------------------------------------
def read_spacing(paths):
    spacing = {}
    for path in paths:
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif len(words) == 2 and words[0] == "END" and words[1] == layer:
                    layer = None
                elif layer and len(words) == 3 and words[0] == "SPACING" and words[2] == ";":
                    spacing.setdefault(layer, float(words[1]))
    if not spacing:
        raise CheckError("no layer spacing found in " + ", ".join(paths))
    return spacing


# ---------------------------------------------------------------------------
# DEF: outline and pin shapes
# ---------------------------------------------------------------------------
def transform(rect, origin, orient):
    (x1, y1), (x2, y2) = rect
    ox, oy = origin
    turns = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (-y, x),
        "W": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x),
        "FW": lambda x, y: (-y, -x),
    }
    turn = turns[orient]
    ax, ay = turn(x1, y1)
    bx, by = turn(x2, y2)
    return (min(ax, bx) + ox, min(ay, by) + oy, max(ax, bx) + ox, max(ay, by) + oy)


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.S | re.M)
    if not (units and die and section):
        raise CheckError(f"{path}: UNITS, DIEAREA or PINS section missing")

    scale = float(units.group(1))
    outline = tuple(int(value) / scale for value in die.groups())

    pins = []
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        layers = re.findall(
            r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?"
            r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
            statement)
        places = re.findall(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not layers or not places:
            raise CheckError(f"{path}: pin {name} has no placed shape")
        x, y, orient = places[0]
        for layer, x1, y1, x2, y2 in layers:
            box = transform(((int(x1), int(y1)), (int(x2), int(y2))), (int(x), int(y)), orient)
            pins.append((name, layer, tuple(value / scale for value in box)))
    if not pins:
        raise CheckError(f"{path}: no signal pins")
    return outline, pins


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return math.hypot(dx, dy)


def shifted(box, dy):
    return (box[0], box[1] + dy, box[2], box[3] + dy)


def closeness(distance, least, tolerance):
    if distance <= tolerance:
        return "touch"
    return f"lie {distance:.3f} um apart, under the {least:.3f} um spacing"


def partner(name):
    if name.startswith("casc_out_"):
        return "casc_in_" + name[len("casc_out_"):]
    return None


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
# The upper copy drives its south-edge casc_out_ pins into the north-edge
# casc_in_ pins of the lower copy, so only that pairing may touch.
def check(outline, pins, spacing, tolerance):
    height = outline[3] - outline[1]
    lower = pins
    upper = [(name, layer, shifted(box, height)) for name, layer, box in pins]

    lower_by_layer = defaultdict(list)
    for pin in lower:
        lower_by_layer[pin[1]].append(pin)

    faults = []
    joined = set()
    for name, layer, box in upper:
        if layer not in spacing:
            faults.append(f"layer {layer} of pin {name} has no spacing rule in the LEF")
            continue
        least = spacing[layer]
        expected = partner(name)
        for other, _, other_box in lower_by_layer[layer]:
            distance = gap(box, other_box)
            if distance >= least - tolerance:
                continue
            if other == expected:
                same_x = (abs(box[0] - other_box[0]) <= tolerance
                          and abs(box[2] - other_box[2]) <= tolerance)
                if distance <= tolerance and same_x:
                    joined.add(name)
                    continue
                faults.append(f"upper {name} and lower {other} on {layer} {closeness(distance, least, tolerance)} "
                              f"but do not line up (x {box[0]:.3f}..{box[2]:.3f} against "
                              f"{other_box[0]:.3f}..{other_box[2]:.3f})")
            else:
                faults.append(f"upper {name} and lower {other} on {layer} {closeness(distance, least, tolerance)}")

    cascade_out = sorted({name for name, _, _ in upper if name.startswith("casc_out_")})
    cascade_in = {name for name, _, _ in lower if name.startswith("casc_in_")}
    if not cascade_out:
        faults.append("no casc_out_ pins in the design")
    for name in cascade_out:
        if partner(name) not in cascade_in:
            faults.append(f"{name} has no {partner(name)} pin")
        elif name not in joined:
            faults.append(f"upper {name} does not meet lower {partner(name)} on its layer")
    for name in sorted(cascade_in):
        if "casc_out_" + name[len("casc_in_"):] not in cascade_out:
            faults.append(f"{name} has no casc_out_ pin")
    return faults, len(joined)


def main():
    parser = argparse.ArgumentParser(description="Checks the pins of two engines abutted north to south.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF with layer spacing")
    parser.add_argument("--tolerance", type=float, default=0.0005, help="um")
    arguments = parser.parse_args()

    try:
        spacing = read_spacing(arguments.lef)
        outline, pins = read_def(arguments.def_file)
        faults, joined = check(outline, pins, spacing, arguments.tolerance)
    except (OSError, CheckError, KeyError, ValueError) as error:
        print(f"ABUTMENT FAIL: cannot check: {error}")
        return 2

    for fault in faults[:50]:
        print("fault:", fault)
    if len(faults) > 50:
        print(f"fault: {len(faults) - 50} more")
    print(f"abutment: {len(pins)} pin shapes, {joined} cascade pins joined, {len(faults)} faults")
    if faults:
        print("ABUTMENT FAIL")
        return 1
    print("ABUTMENT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
