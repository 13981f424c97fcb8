#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_coupling.py   Coupled share of the clock nets' capacitance
# ---------------------------------------------------------------------------
"""Sum ground and coupling capacitance of the clock nets in a SPEF file.

The net list comes from clock_nets.tcl (name, trunk or leaf, rule). The
figures of the layout (arrival, slews) are appended from its report.
"""

import argparse
import sys


def read_nets(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}: unparsed line: {line.rstrip()}")
            nets[fields[0]] = (fields[1], fields[2])
    if not nets:
        sys.exit(f"{path}: no clock nets")
    return nets


def unescape(name):
    return name.replace("\\", "")


def read_caps(path, wanted):
    names = {}
    caps = {}
    scale = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*C_UNIT":
                scale = {"PF": 1e3, "FF": 1.0}[fields[2].upper()] * float(fields[1])
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                section = "net"
                name = names.get(fields[1], fields[1])
                current = unescape(name) if unescape(name) in wanted else None
                if current is not None:
                    caps[current] = [0.0, 0.0]
            elif head in ("*CAP", "*RES", "*CONN", "*END"):
                section = head
            elif len(fields) == 1 and head.startswith("*"):
                section = head
            elif section == "map" and head.startswith("*"):
                names[head] = fields[1]
            elif section == "*CAP" and current is not None:
                if len(fields) == 3:
                    caps[current][0] += float(fields[2])
                elif len(fields) == 4:
                    caps[current][1] += float(fields[3])
                else:
                    sys.exit(f"{path}: unparsed capacitance line: {line.rstrip()}")
    if scale is None:
        sys.exit(f"{path}: no *C_UNIT")
    return {net: (ground * scale, coupled * scale) for net, (ground, coupled) in caps.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--layout-report", required=True)
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    nets = read_nets(args.nets)
    caps = read_caps(args.spef, set(nets))
    missing = sorted(set(nets) - set(caps))
    if missing:
        sys.exit(f"{len(missing)} clock nets have no parasitics, for example {missing[:5]}")

    print(args.title)
    print(f"{'nets':<10} {'rule':<14} {'count':>7} {'ground fF':>11} {'coupled fF':>11} {'coupled share':>14}")
    rows = {}
    for name, (level, rule) in nets.items():
        ground, coupled = caps[name]
        entry = rows.setdefault((level, rule), [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += ground
        entry[2] += coupled
    total = [0, 0.0, 0.0]
    for (level, rule), (count, ground, coupled) in sorted(rows.items()):
        share = coupled / (ground + coupled) if ground + coupled else 0.0
        print(f"{level:<10} {rule:<14} {count:>7} {ground:>11.1f} {coupled:>11.1f} {share:>13.1%}")
        total[0] += count
        total[1] += ground
        total[2] += coupled
    share = total[2] / (total[1] + total[2])
    print(f"{'all':<10} {'':<14} {total[0]:>7} {total[1]:>11.1f} {total[2]:>11.1f} {share:>13.1%}")
    with open(args.layout_report) as handle:
        text = handle.read()
    if "mean register arrival" not in text or "clock pin slew" not in text:
        sys.exit(f"{args.layout_report}: arrival or slew lines missing")
    print(text.rstrip())


if __name__ == "__main__":
    main()
