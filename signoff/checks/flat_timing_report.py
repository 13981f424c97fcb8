#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# flat_timing_report.py   Flat timing judged against the tile's shares
# ---------------------------------------------------------------------------
"""Judge the flat timing tables of all sessions against zero slack and
against the port shares and minimum delays of the tile's own constraints."""

import argparse
import re
import sys
from pathlib import Path

SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
INSTANCES = ["u_tile_nw", "u_tile_ne", "u_tile_se", "u_tile_sw"]
HOPS = ["u_tile_nw -> u_tile_ne", "u_tile_se -> u_tile_sw",
        "u_tile_ne -> spine station", "spine station -> u_tile_se"]

# Port groups, their direction and the variable of the tile's SDC that holds
# their share in each mode.
GROUPS = {
    "casc_in_":  ("in",  {"func": "casc_in_share",  "shift": "shift_share"}),
    "casc_out_": ("out", {"func": "casc_out_share", "shift": "shift_share"}),
    "step_":     ("in",  {"func": "step_share",     "shift": "shift_share"}),
    "wr_":       ("in",  {"func": "wr_share",       "shift": "shift_share"}),
    "status_":   ("out", {"func": "control_share",  "shift": "shift_share"}),
    "control":   ("in",  {"func": "control_share",  "shift": "shift_share"}),
    "scan_out":  ("out", {"func": "control_share",  "shift": "shift_share"}),
}

FIELDS = 13


class ReportError(Exception):
    pass


def number(text):
    return None if text in ("", "-") else float(text)


# ---------------------------------------------------------------------------
# Tile constraints
# ---------------------------------------------------------------------------
def read_budgets(path):
    """Period, uncertainties, shares and the minimum port delay of one mode."""
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    text = path.read_text()
    values = dict(re.findall(r"^set\s+(\w+)\s+([0-9.]+)\s*$", text, re.M))
    if "period" not in values:
        raise ReportError(f"{path}: no 'set period' line")
    budgets = {"period": float(values["period"]),
               "shares": {name: float(value) for name, value in values.items()
                          if name.endswith("_share")}}
    for side in ("setup", "hold"):
        found = re.findall(rf"^set_clock_uncertainty\s+-{side}\s+([0-9.]+)\s", text, re.M)
        if len(found) != 1:
            raise ReportError(f"{path}: expected one {side} uncertainty, found {len(found)}")
        budgets[side] = float(found[0])
    minimums = set()
    for line in text.splitlines():
        if re.match(r"^set_(input|output)_delay\b", line) and " -min " in line:
            found = re.search(r"-min\s+([0-9.]+)\s", line)
            if not found:
                raise ReportError(f"{path}: minimum delay not read from {line!r}")
            minimums.add(float(found.group(1)))
    if len(minimums) != 1:
        raise ReportError(f"{path}: expected one minimum port delay, found {sorted(minimums)}")
    budgets["minimum"] = minimums.pop()
    return budgets


# ---------------------------------------------------------------------------
# Session tables
# ---------------------------------------------------------------------------
def read_session(path):
    rows = {}
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != FIELDS:
            raise ReportError(f"{path}: malformed line {line!r}")
        where, group = fields[2], fields[3]
        try:
            rows[(where, group)] = {
                "setup": number(fields[4]), "hold": number(fields[7]),
                "direction": fields[10],
                "group_setup": number(fields[11]), "group_hold": number(fields[12])}
        except ValueError as error:
            raise ReportError(f"{path}: unreadable figure in {line!r}") from error
    if ("all", "overall") not in rows:
        raise ReportError(f"{path} has no overall line")
    return rows


def judge_group(mode, row, group, budgets):
    """Rows of (side, limit, edge, margin) for one group of one instance."""
    direction, share_names = GROUPS[group]
    if row.get("direction") != direction:
        raise ReportError(f"{group}: direction {row.get('direction')!r}, expected {direction!r}")
    share_name = share_names[mode]
    if share_name not in budgets["shares"]:
        raise ReportError(f"{group}: the tile's {mode} constraints set no {share_name}")
    period = budgets["period"]
    share = budgets["shares"][share_name] * period
    minimum = budgets["minimum"]
    setup, hold = row["group_setup"], row["group_hold"]
    if setup is None or hold is None:
        raise ReportError(f"{group}: no timed path reaches the group, so its share cannot be judged")
    if direction == "in":
        return [("setup", share, setup, share - setup),
                ("hold", minimum, hold, hold - minimum)]
    outside = period - budgets["setup"] - setup
    outside_minimum = budgets["hold"] - hold
    return [("setup", share, outside, share - outside),
            ("hold", minimum, outside_minimum, outside_minimum - minimum)]


def cell(value):
    return f"{value:8.1f}" if value is not None else f"{'-':>8}"


def worst(values):
    present = [value for value in values if value is not None]
    return min(present) if present else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of the MODE_CORNER.tsv tables")
    parser.add_argument("--tile-sdc", action="append", default=[], metavar="MODE=FILE",
                        help="the tile's constraints of a mode, for func and shift")
    parser.add_argument("--guard", type=float, default=10.0,
                        help="margin in ps under which a met share is marked thin")
    arguments = parser.parse_args()

    try:
        constraint_files = dict(item.split("=", 1) for item in arguments.tile_sdc)
        budgets = {}
        for mode in sorted({mode for mode, _ in SESSIONS}):
            if mode not in constraint_files:
                raise ReportError(f"no --tile-sdc given for mode {mode}")
            budgets[mode] = read_budgets(Path(constraint_files[mode]))

        sessions = {}
        for mode, corner in SESSIONS:
            path = arguments.folder / f"{mode}_{corner}.tsv"
            if not path.is_file():
                raise ReportError(f"{path} is missing, so the {mode} {corner} session did not run")
            sessions[(mode, corner)] = read_session(path)

        judged = []
        for mode, corner in SESSIONS:
            rows = sessions[(mode, corner)]
            for instance in INSTANCES:
                for group in GROUPS:
                    if (instance, group) not in rows:
                        raise ReportError(f"{mode} {corner}: no row for {instance} {group}")
                    try:
                        results = judge_group(mode, rows[(instance, group)], group, budgets[mode])
                    except ReportError as error:
                        raise ReportError(f"{mode} {corner} {instance} {error}") from error
                    for side, limit, edge, margin in results:
                        judged.append((mode, corner, instance, group, side, limit, edge, margin))
    except (ReportError, OSError) as error:
        print(f"flat timing: {error}")
        print("flat timing FAIL")
        return 1

    for mode, corner in SESSIONS:
        rows = sessions[(mode, corner)]
        print(f"\n{mode} {corner}: worst slack (ps) of paths across each tile edge, setup / hold")
        print(f"{'group':<11}" + "".join(f"{name:>20}" for name in INSTANCES))
        for group in GROUPS:
            line = f"{group:<11}"
            for instance in INSTANCES:
                row = rows[(instance, group)]
                line += f"{cell(row['setup'])} /{cell(row['hold'])}  "
            print(line.rstrip())
        for hop in HOPS:
            row = rows.get((hop, "cascade"), {})
            print(f"  {hop:<28}{cell(row.get('setup'))} /{cell(row.get('hold'))}")

    print("\nShares and minimum delays of the tile in every instance (ps, from the tile's mean clock)")
    print("setup in: latest arrival against the share; setup out: time outside the tile against the share")
    print("hold in: earliest arrival against the minimum delay; hold out: outside minimum delay against it")
    print(f"{'mode':<6} {'corner':<6} {'instance':<10} {'group':<10} {'side':<5} "
          f"{'limit':>8} {'edge':>8} {'margin':>8}  verdict")
    failed_shares = []
    for mode, corner, instance, group, side, limit, edge, margin in judged:
        if margin < 0:
            verdict = "FAIL"
            failed_shares.append(f"{mode} {corner} {instance} {group} {side} {margin:+.1f} ps")
        elif margin < arguments.guard:
            verdict = "thin"
        else:
            verdict = "ok"
        print(f"{mode:<6} {corner:<6} {instance:<10} {group:<10} {side:<5} "
              f"{limit:8.1f} {edge:8.1f} {margin:8.1f}  {verdict}")

    print("\nWorst slack (ps) of each session")
    print(f"{'mode':<6} {'corner':<6} {'setup':>8} {'hold':>8} {'edges':>8} {'shares':>8}  verdict")
    failed = bool(failed_shares)
    for mode, corner in SESSIONS:
        rows = sessions[(mode, corner)]
        overall = rows[("all", "overall")]
        if overall["setup"] is None or overall["hold"] is None:
            print(f"flat timing: {mode} {corner} has no overall slack")
            print("flat timing FAIL")
            return 1
        edges = worst(value for key, row in rows.items() if key[0] != "all"
                      for value in (row["setup"], row["hold"]))
        shares = worst(margin for row_mode, row_corner, *_, margin in judged
                       if (row_mode, row_corner) == (mode, corner))
        verdict = "PASS" if overall["setup"] >= 0 and overall["hold"] >= 0 and shares >= 0 else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{mode:<6} {corner:<6} {cell(overall['setup'])} {cell(overall['hold'])} "
              f"{cell(edges)} {cell(shares)}  {verdict}")

    for item in failed_shares:
        print(f"share exceeded: {item}")
    print("flat timing " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
