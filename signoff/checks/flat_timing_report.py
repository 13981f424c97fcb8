#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# flat_timing_report.py   Summary of the flat timing sessions
# ---------------------------------------------------------------------------
"""Print the flat timing tables of all sessions and judge them against zero."""

import argparse
import sys
from pathlib import Path

SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
INSTANCES = ["u_tile_nw", "u_tile_ne", "u_tile_se", "u_tile_sw"]
GROUPS = ["casc_in_", "casc_out_", "step_", "wr_", "status_", "control", "scan_out"]
HOPS = ["u_tile_nw -> u_tile_ne", "u_tile_se -> u_tile_sw",
        "u_tile_ne -> spine station", "spine station -> u_tile_se"]


def number(text):
    return None if text in ("", "-") else float(text)


def read_session(path):
    rows = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 12:
            raise ValueError(f"{path}: malformed line {line!r}")
        where, group, setup, hold = fields[2], fields[3], fields[4], fields[7]
        rows[(where, group)] = {"setup": number(setup), "hold": number(hold)}
    return rows


def cell(value):
    return f"{value:8.1f}" if value is not None else f"{'-':>8}"


def worst(values):
    present = [value for value in values if value is not None]
    return min(present) if present else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of the MODE_CORNER.tsv tables")
    arguments = parser.parse_args()

    sessions = {}
    for mode, corner in SESSIONS:
        path = arguments.folder / f"{mode}_{corner}.tsv"
        if not path.is_file():
            print(f"flat timing: {path} is missing, so the {mode} {corner} session did not run")
            print("flat timing FAIL")
            return 1
        sessions[(mode, corner)] = read_session(path)
        if ("all", "overall") not in sessions[(mode, corner)]:
            print(f"flat timing: {path} has no overall line")
            print("flat timing FAIL")
            return 1

    for mode, corner in SESSIONS:
        rows = sessions[(mode, corner)]
        print(f"\n{mode} {corner}: worst slack (ps) of paths across each tile edge, setup / hold")
        print(f"{'group':<11}" + "".join(f"{name:>20}" for name in INSTANCES))
        for group in GROUPS:
            line = f"{group:<11}"
            for instance in INSTANCES:
                row = rows.get((instance, group), {})
                line += f"{cell(row.get('setup'))} /{cell(row.get('hold'))}  "
            print(line.rstrip())
        for hop in HOPS:
            row = rows.get((hop, "cascade"), {})
            print(f"  {hop:<28}{cell(row.get('setup'))} /{cell(row.get('hold'))}")

    print("\nWorst slack (ps) of each session")
    print(f"{'mode':<6} {'corner':<6} {'setup':>8} {'hold':>8} {'edges':>8}  verdict")
    failed = False
    for mode, corner in SESSIONS:
        rows = sessions[(mode, corner)]
        overall = rows[("all", "overall")]
        edges = worst(value for key, row in rows.items() if key[0] != "all"
                      for value in (row["setup"], row["hold"]))
        verdict = "PASS" if overall["setup"] >= 0 and overall["hold"] >= 0 else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{mode:<6} {corner:<6} {cell(overall['setup'])} {cell(overall['hold'])} {cell(edges)}  {verdict}")

    print("flat timing " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
