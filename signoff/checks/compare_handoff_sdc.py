#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_handoff_sdc.py   Port group slacks under source and hand-off SDC
# ---------------------------------------------------------------------------
"""Compare the worst setup and hold slack of each port group, timed once with
the source SDC and once with the hand-off SDC in sessions of one corner each,
and fail on any difference over the tolerance, any group missing or without a
path and any line not understood."""

import argparse
import re
import sys

GROUPS = ["casc_in_", "casc_out_", "step_", "wr_", "status_", "control", "scan_out", "overall"]
SIDES = ["setup", "hold"]
HEADER = "corner\tgroup\tside\tslack_ps\tstartpoint\tendpoint"
SLACK = re.compile(r"^-?\d+\.\d+$")


def read_table(path, corners, faults, rows):
    """Add the {(corner, group, side): slack or None} of one table to rows."""
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        faults.append(f"{path}: {error.strerror}")
        return
    if not lines or lines[0] != HEADER:
        faults.append(f"{path}: header missing")
        return
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if (len(fields) != 6 or fields[0] not in corners or fields[1] not in GROUPS
                or fields[2] not in SIDES or not (SLACK.match(fields[3]) or fields[3] == "none")):
            faults.append(f"{path}:{number}: line not understood: {line[:100]!r}")
            continue
        seen.add(fields[0])
        key = tuple(fields[:3])
        if key in rows:
            faults.append(f"{path}:{number}: {' '.join(key)} given twice")
        rows[key] = None if fields[3] == "none" else float(fields[3])
    if len(seen) > 1:
        faults.append(f"{path}: corners {' '.join(sorted(seen))} in one session")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, action="append",
                        help="table timed with the source SDC, one a corner")
    parser.add_argument("--handoff", required=True, action="append",
                        help="table timed with the corner's hand-off SDC, one a corner")
    parser.add_argument("--label", required=True, help="mode, for the report")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
    args = parser.parse_args()

    faults = []
    source, handoff = {}, {}
    for path in args.source:
        read_table(path, args.corners, faults, source)
    for path in args.handoff:
        read_table(path, args.corners, faults, handoff)

    print(f"Worst slack (ps) of each port group, mode {args.label}, one corner a session")
    print(f"{'corner':<8}{'group':<11}" + "".join(f"{s + ' source':>14}{'hand-off':>10}{'difference':>12}" for s in SIDES))
    worst_gap = 0.0
    for corner in args.corners:
        for group in GROUPS:
            cells = []
            for side in SIDES:
                key = (corner, group, side)
                name = f"{group} {corner} {side}"
                if key not in source or key not in handoff:
                    faults.append(f"{name}: missing from a table")
                    cells.append(f"{'missing':>36}")
                    continue
                before, after = source[key], handoff[key]
                if before is None or after is None:
                    faults.append(f"{name}: no path")
                    cells.append(f"{'no path':>36}")
                    continue
                gap = after - before
                worst_gap = max(worst_gap, abs(gap))
                if abs(gap) > args.tolerance:
                    faults.append(f"{name} differs by {gap:+.3f} ps")
                cells.append(f"{before:14.2f}{after:10.2f}{gap:+12.3f}")
            print(f"{corner:<8}{group:<11}" + "".join(cells))

    figures = len(GROUPS) * len(args.corners) * len(SIDES)
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print(f"handoff sdc {args.label}: FAIL, {len(faults)} faults: {'; '.join(faults[:3])}")
        return 1
    print(f"handoff sdc {args.label}: PASS, {figures} figures at {' '.join(args.corners)}, "
          f"largest difference {worst_gap:.4f} ps (tolerance {args.tolerance} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
