#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# crosstalk_report.py   Summary of the crosstalk reading sessions
# ---------------------------------------------------------------------------
"""Summarize the crosstalk tables of one folder in a single table."""

import argparse
import sys
from pathlib import Path

LEVELS = ["tile", "engine", "flat"]
MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]


class TableError(Exception):
    pass


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{path}:{line}: '{text}' is not a number") from None


# ---------------------------------------------------------------------------
# One session's table
# ---------------------------------------------------------------------------
def read_session(path, level, mode, corner):
    if not path.is_file() or path.stat().st_size == 0:
        raise TableError(f"{path} is missing or empty")
    session = {"readings": {}, "classes": []}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "session":
            if fields[1:4] != [level, mode, corner]:
                raise TableError(f"{path}:{line_number}: session {fields[1:4]}, "
                                 f"expected {[level, mode, corner]}")
            session["side"] = fields[4]
        elif kind == "reading":
            if len(fields) != 6:
                raise TableError(f"{path}:{line_number}: reading needs 6 fields")
            session["readings"][fields[1]] = {
                "worst": number(fields[2], path, line_number),
                "tns": number(fields[3], path, line_number),
                "failing": int(number(fields[4], path, line_number)),
                "endpoints": int(number(fields[5], path, line_number))}
        elif kind == "quiet":
            session["quiet"] = number(fields[1], path, line_number)
            session["quiet_equal"] = fields[4] == "1"
        elif kind == "class":
            session["classes"].append((fields[1], number(fields[2], path, line_number),
                                       int(number(fields[3], path, line_number)),
                                       fields[4] if len(fields) > 4 else ""))
        elif kind == "traced":
            session["traced"] = int(fields[1])
            session["traced_loss"] = number(fields[3], path, line_number)
        elif kind == "check":
            if fields[1] not in ("PASS", "FAIL"):
                raise TableError(f"{path}:{line_number}: verdict '{fields[1]}'")
            session["verdict"] = fields[1]
            session["reason"] = fields[4] if len(fields) > 4 else ""
        elif kind not in ("input", "listed", "endpoint", "net"):
            raise TableError(f"{path}:{line_number}: unknown line '{kind}'")
    for reading in ("plain", "quiet", "crosstalk"):
        if reading not in session["readings"]:
            raise TableError(f"{path}: no {reading} reading")
    for key in ("side", "quiet", "verdict", "traced"):
        if key not in session:
            raise TableError(f"{path}: no {key} line")
    if not session["classes"]:
        raise TableError(f"{path}: no net classes")
    return session


# ---------------------------------------------------------------------------
# Table of all sessions
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    arguments = parser.parse_args()

    rows = []
    problems = []
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                name = f"{level}_{mode}_{corner}"
                try:
                    rows.append((level, mode, corner,
                                 read_session(arguments.folder / f"{name}.tsv", level, mode, corner)))
                except TableError as error:
                    problems.append(str(error))
                    rows.append((level, mode, corner, None))

    print(f"Crosstalk reading of {arguments.folder.resolve()}")
    print("Slack in ps, setup at SS and hold at FF. Class losses are summed over the stages")
    print("of the worst paths, so a net on many of them counts once for each.")
    print()
    print(f"{'level':<7} {'mode':<6} {'corner':<6} {'plain':>8} {'quiet':>8} {'crosstalk':>10} "
          f"{'TNS':>9} {'failing':>8}  {'verdict':<7} largest class losses")
    for level, mode, corner, session in rows:
        if session is None:
            print(f"{level:<7} {mode:<6} {corner:<6} {'-':>8} {'-':>8} {'-':>10} {'-':>9} {'-':>8}  MISSING")
            continue
        readings = session["readings"]
        classes = sorted(session["classes"], key=lambda entry: -entry[1])
        largest = ", ".join(f"{name} {loss:.0f}" for name, loss, _, _ in classes[:3] if loss > 0)
        print(f"{level:<7} {mode:<6} {corner:<6} {readings['plain']['worst']:8.1f} "
              f"{readings['quiet']['worst']:8.1f} {readings['crosstalk']['worst']:10.1f} "
              f"{readings['crosstalk']['tns']:9.1f} {readings['crosstalk']['failing']:8d}  "
              f"{session['verdict']:<7} {largest}")
        if not session["quiet_equal"]:
            problems.append(f"{level} {mode} {corner}: the quiet reading differs from the plain one "
                            f"by {session['quiet']:.3f} ps")
        if session["verdict"] != "PASS":
            problems.append(f"{level} {mode} {corner}: {session['reason']}")

    print()
    quiet = [session["quiet"] for _, _, _, session in rows if session]
    if quiet:
        print(f"Quiet against plain: largest difference {max(quiet):.3f} ps over {len(quiet)} sessions")
    if problems:
        print()
        for problem in problems:
            print(f"FAIL  {problem}")
        print(f"crosstalk: {len(problems)} problems")
        return 1
    print("crosstalk: every session passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
