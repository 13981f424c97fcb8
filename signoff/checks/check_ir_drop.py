#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_ir_drop.py   Static IR drop summed over both levels
# ---------------------------------------------------------------------------

import argparse
import json
import re
from pathlib import Path

from layout_views import CannotRun, run_main

DROP_MAX_PCT = 3.0
LEVELS       = ["sparse_tile", "sparse_engine"]


def drops(path):
    """{rail: drop in % of the supply} from one level's sign-off report."""
    if not Path(path).is_file():
        raise CannotRun(f"no report {path}")
    report = json.loads(Path(path).read_text())
    if report.get("early"):
        raise CannotRun(f"{path} is from an early run, which does not analyse IR drop")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise CannotRun(f"{path} holds no ir check")
    found, broken = {}, []
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        value = re.match(r"\s*(-?[\d.]+(?:e-?\d+)?)\s*%", item.get("text", ""))
        if item.get("status") == "error" or not value:
            broken.append(f"{item['name']}: {item.get('text', '')}")
        else:
            found[item["name"].split("/", 1)[1]] = float(value[1])
    if broken or not found:
        raise CannotRun(f"{path} has no drop figure for {'; '.join(broken) or 'any rail'}")
    return found


def body(verdict):
    parser = argparse.ArgumentParser(description="Sum each rail's static IR drop over the tile and the top.")
    parser.add_argument("--report", action="append", default=[], metavar="PATH",
                        help="report.json of each level (default: build/signoff/NAME/report.json)")
    arguments = parser.parse_args()
    paths = arguments.report or [f"build/signoff/{level}/report.json" for level in LEVELS]

    figures = {}
    for path in paths:
        figures[path] = drops(path)
        verdict.note(f"{path}: " + ", ".join(f"{rail} {value:.3f}%" for rail, value in sorted(figures[path].items())))

    rails = sorted({rail for found in figures.values() for rail in found})
    for rail in rails:
        missing = [path for path, found in figures.items() if rail not in found]
        if missing:
            verdict.failed(f"{rail}: no figure in {', '.join(missing)}")
            continue
        total = sum(found[rail] for found in figures.values())
        parts = " + ".join(f"{found[rail]:.3f}" for found in figures.values())
        verdict.judge(total <= DROP_MAX_PCT, f"{rail} drop {parts} = {total:.3f}% of the supply (at most {DROP_MAX_PCT:g}%)")


if __name__ == "__main__":
    run_main("check_ir_drop", body)
