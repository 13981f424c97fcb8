#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_utilization_channels_slvt.py   Tile utilization, tile channels, SLVT share
# ---------------------------------------------------------------------------

import argparse
import re
from pathlib import Path

from layout_views import (CannotRun, Layout, configuration, kit_library, known_masters, macro_box, netlist_cells,
                          run_main, utilization)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
# Utilization is judged on the placed tile, scan flops in and before the
# clock tree, because that is what the floorplan sizes. It may lie one point
# either side of 54%, since the core is cut in whole rows and sites. The
# routed figure is printed beside it and judged by nothing.
UTILIZATION_TARGET_PCT = 54.0
UTILIZATION_WINDOW_PCT = 1.0
PLACED_TILE_DEF        = "build/sparse_tile/detail_place.def"
CHANNEL_MAX_UM         = 12.0
SLVT_MAX_PCT           = 25.0

CHANNELS = {"west": ("u_tile_nw", "u_tile_sw"), "east": ("u_tile_ne", "u_tile_se")}
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7")


def files_of(settings, key):
    value = settings.get("files", {}).get(key)
    if not value:
        raise CannotRun(f"the configuration has no files.{key}")
    return value


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def tile_utilization(verdict, path, routed_path):
    library = kit_library()
    layout = Layout(path)
    known_masters(layout, library)
    share, cells, macros, core, _ = utilization(layout, library)
    low, high = UTILIZATION_TARGET_PCT - UTILIZATION_WINDOW_PCT, UTILIZATION_TARGET_PCT + UTILIZATION_WINDOW_PCT
    verdict.judge(low <= share <= high,
                  f"placed tile utilization {share:.1f}% (cells {cells:.0f} um2 + macros {macros:.0f} um2 over "
                  f"{core.area:.0f} um2), target {UTILIZATION_TARGET_PCT:g} +/- {UTILIZATION_WINDOW_PCT:g}%")
    if routed_path and Path(routed_path).exists():
        routed = Layout(routed_path)
        known_masters(routed, library)
        share, cells, macros, core, _ = utilization(routed, library)
        print(f"  note  routed tile utilization {share:.1f}% with the clock tree and repair buffers ({routed_path})")


def channels(verdict, path, tile_lef):
    library = kit_library([tile_lef])
    layout = Layout(path)
    known_masters(layout, library)
    for side, (north, south) in CHANNELS.items():
        if north not in layout.components or south not in layout.components:
            raise CannotRun(f"{path} lacks {north} or {south}")
        upper, lower = (macro_box(layout.components[name], library) for name in (north, south))
        if min(upper.x1, lower.x1) <= max(upper.x0, lower.x0):
            verdict.failed(f"{side} channel: {north} and {south} do not face each other")
            continue
        gap = upper.y0 - lower.y1
        verdict.judge(0.0 <= gap <= CHANNEL_MAX_UM,
                      f"{side} channel between {north} and {south} {gap:.2f} um (at most {CHANNEL_MAX_UM:g}, no overlap)")


def slvt(verdict, level, path):
    cells = [cell for cell in netlist_cells(path).values() if KIT_CELL.search(cell) and not PHYSICAL.match(cell)]
    if not cells:
        raise CannotRun(f"{path} holds no kit cells")
    share = 100.0 * sum(cell.endswith("_ASAP7_75t_SL") for cell in cells) / len(cells)
    verdict.judge(share <= SLVT_MAX_PCT, f"{level} SLVT {share:.1f}% of {len(cells)} cells in {path} (at most {SLVT_MAX_PCT:g}%)")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def body(verdict):
    parser = argparse.ArgumentParser(description="Tile utilization, channels between tiles and SLVT share at each level.")
    parser.add_argument("--tile-config", default="signoff/sparse_tile.toml")
    parser.add_argument("--engine-config", default="signoff/sparse_engine.toml")
    parser.add_argument("--tile-def", default=PLACED_TILE_DEF, help="placed tile (default: %(default)s)")
    parser.add_argument("--engine-def", help="placed engine (default: the engine's files.def)")
    parser.add_argument("--tile-lef", help="the tile's abstract (default: the engine's [[macro]] sparse_tile)")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="netlists to judge (default: each level's synthesized and final netlist)")
    arguments = parser.parse_args()

    tile = configuration(arguments.tile_config) if not (arguments.tile_def and arguments.netlist) else {}
    engine = configuration(arguments.engine_config) if not (arguments.engine_def and arguments.tile_lef and arguments.netlist) else {}

    netlists = [entry.split("=", 1) for entry in arguments.netlist]
    if not netlists:
        for level, settings in (("sparse_tile", tile), ("sparse_engine", engine)):
            netlists += [(level, files_of(settings, "synth")), (level, str(Path(files_of(settings, "def")).with_suffix(".v")))]

    parts = [
        lambda: tile_utilization(verdict, arguments.tile_def, tile and files_of(tile, "def")),
        lambda: channels(verdict, arguments.engine_def or files_of(engine, "def"), arguments.tile_lef or next(
            (entry["lef"] for entry in engine.get("macro", []) if entry.get("name") == "sparse_tile" and entry.get("lef")), None)
            or "no tile LEF"),
    ] + [lambda level=level, path=path: slvt(verdict, level, path) for level, path in netlists]
    # Each part is judged even where another cannot run
    for part in parts:
        try:
            part()
        except CannotRun as error:
            verdict.failed(f"cannot run: {error}")


if __name__ == "__main__":
    run_main("check_utilization_channels_slvt", body)
