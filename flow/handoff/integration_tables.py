#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# integration_tables.py   Integration guide timing tables from a build
# ---------------------------------------------------------------------------

import argparse
import math
import re
import sys
import textwrap
from pathlib import Path

INSTANCES = ["u_tile_nw", "u_tile_ne", "u_tile_se", "u_tile_sw"]
CORNERS = ["SS", "TT", "FF"]

# Slew of the rising clock at a view's clk pin, as the guide states it.
PIN_SLEW = 20.0

# Tile port groups: name in the summary, name in the table, direction,
# share variable of the tile's SDC and the ports column.
GROUPS = [
    ("casc_in_", "casc_in\\_", "in", "casc_in_share",
     ["``casc_in_valid``,", "``casc_in_slot``, ``casc_in_data``"]),
    ("casc_out_", "casc_out\\_", "out", "casc_out_share",
     ["``casc_out_valid``,", "``casc_out_slot``,", "``casc_out_data``"]),
    ("step_", "step\\_", "in", "step_share", ["``step_*``"]),
    ("wr_", "wr\\_", "in", "wr_share", ["``wr_*``"]),
    ("control", "control", "in", "control_share",
     ["``rst_n``, ``scan_en``,", "``test_mode``, ``scan_in``"]),
    ("status_", "status\\_", "out", "control_share",
     ["``status_overflow``,", "``status_nan``"]),
    ("scan_out", "scan_out", "out", "control_share", ["``scan_out``"]),
]
TEST_GROUPS = ["control", "scan_out"]

NUMBER = r"[-+]?\d+(?:\.\d+)?"


class SourceError(Exception):
    pass


def read_source(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise SourceError(f"{path} is missing or empty")
    return path.read_text()


def find(pattern, text, path, what):
    match = re.search(pattern, text, re.M)
    if not match:
        raise SourceError(f"{path}: no {what}")
    return match


# ---------------------------------------------------------------------------
# Table layout
# ---------------------------------------------------------------------------
# Cells are lists of lines. A continuation line leaves the first column
# blank, as a simple table requires.
def simple_table(caption, header, rows):
    widths = [max(len(line) for row in [header] + rows for line in row[column])
              for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def lines(row):
        for index in range(max(len(cell) for cell in row)):
            text = "  ".join((cell[index] if index < len(cell) else "").ljust(width)
                             for cell, width in zip(row, widths))
            yield "   " + text.rstrip()

    body = [f".. table:: {caption}", "", rule, *lines(header), rule]
    for row in rows:
        body.extend(lines(row))
    body.extend([rule, ""])
    return body


def paragraph(text):
    return textwrap.wrap(text, 76, break_on_hyphens=False) + [""]


def cells(*texts):
    return [text if isinstance(text, list) else [text] for text in texts]


# ---------------------------------------------------------------------------
# Table 4: tile port budgets and flat figures
# ---------------------------------------------------------------------------
def tile_constraints(build):
    path = build / "sparse_tile" / "views" / "abstract.sdc"
    text = read_source(path)
    period = float(find(r"^set\s+period\s+(\d+(?:\.\d+)?)\s*$", text, path, "'set period' line").group(1))
    setup = float(find(r"^set_clock_uncertainty\s+-setup\s+(\d+(?:\.\d+)?)\s", text, path,
                       "setup uncertainty").group(1))
    shares = {}
    for *_, variable, _ in GROUPS:
        shares[variable] = float(find(rf"^set\s+{variable}\s+(\d+(?:\.\d+)?)\s*$", text, path,
                                      f"'set {variable}' line").group(1))
    return period, setup, shares


def flat_shares(build):
    path = build / "flat_timing_ident" / "summary.rpt"
    text = read_source(path)
    find(r"^flat timing PASS$", text, path, "'flat timing PASS' verdict")
    pattern = re.compile(rf"^(func|shift)\s+(SS|FF)\s+(u_tile_\w+)\s+(\w+)\s+(setup|hold)\s+"
                         rf"({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(ok|thin)$", re.M)
    rows = {}
    for mode, corner, instance, group, side, limit, edge, margin, _ in pattern.findall(text):
        rows[(mode, corner, instance, group, side)] = (float(limit), float(edge), float(margin))
    missing = [" ".join(key) for key in
               ((mode, corner, instance, group[0], side)
                for mode in ("func", "shift") for corner in ("SS", "FF") for instance in INSTANCES
                for group in GROUPS for side in ("setup", "hold"))
               if key not in rows]
    if missing:
        raise SourceError(f"{path}: {len(missing)} share lines missing, first {missing[0]}")
    return rows


def table_4(build, run):
    period, uncertainty, shares = tile_constraints(build)
    rows = flat_shares(build)
    required_base = period - uncertainty

    body = []
    for group, label, direction, variable, ports in GROUPS:
        share = shares[variable]
        limit = rows[("func", "SS", INSTANCES[0], group, "setup")][0]
        if abs(limit - share * period) > 0.06:
            raise SourceError(f"{group}: flat timing judged a share of {limit} ps, "
                              f"the tile's SDC gives {share * period:.1f} ps")
        # The guide gives delays in whole ps, cut and not rounded.
        delay = math.floor(share * period)
        setups = [(rows[("func", "SS", instance, group, "setup")], instance) for instance in INSTANCES]
        if direction == "in":
            delivers = f"arrival by {delay} ps"
            (_, edge, _), instance = max(setups, key=lambda item: item[0][1])
            measured = edge
        else:
            # Earliest required time: the period less the setup uncertainty and
            # the time outside the tile, which is the share less the margin.
            delivers = f"required from {required_base - delay:.0f} ps"
            required = [(required_base - limit + margin, instance)
                        for (limit, _, margin), instance in setups]
            measured, instance = min(required, key=lambda item: item[0])
        hold = min(rows[("func", "FF", name, group, "hold")][2] for name in INSTANCES)
        body.append(cells(label, ports, direction, f"{share * 100:.0f}%", f"{delay} ps", delivers,
                          f"{measured:.1f} ps, ``{instance}``", f"{hold:.1f} ps"))

    header = cells("Group", "Ports", "Dir.", "Share", "Delay", "Top delivers at SS",
                   f"{run} at SS", f"{run} hold, FF")
    lines = simple_table(f"Table 4. Tile port budgets and flat figures, run {run}", header, body)

    nearest = min((margin, instance, group, side, corner)
                  for (mode, corner, instance, group, side), (_, _, margin) in rows.items()
                  if mode == "func")
    test = min(margin for (mode, _, _, group, side), (_, _, margin) in rows.items()
               if mode == "shift" and side == "setup" and group in TEST_GROUPS)
    margin, instance, group, side, corner = nearest
    return lines + paragraph(
        f"In run {run} the nearest ``func`` margin is {margin:.1f} ps (``{instance}``'s ``{group}`` "
        f"{side} at {corner}), and the test groups lie at least {math.floor(test):,} ps inside the "
        f"tile's share in ``shift``.")


# ---------------------------------------------------------------------------
# Tables 5 and 11: clock insertion delay of a view
# ---------------------------------------------------------------------------
def tree_paths(path):
    """Rising min and max clock tree path of the clk pin at PIN_SLEW."""
    text = read_source(path)
    axes = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{([^}]*)\}", text):
        index = re.search(r'index_1\s*\("([^"]*)"\)', body)
        if index:
            axes[name] = [float(value) for value in index.group(1).split(",")]

    start = re.search(r'\bpin\s*\(\s*"?clk"?\s*\)', text)
    if not start:
        raise SourceError(f"{path}: no clk pin")
    following = re.compile(r"\n\s*pin\s*\(").search(text, start.end())
    pin = text[start.end():following.start() if following else len(text)]

    delays = []
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        at = pin.find(f"timing_type : {kind};")
        if at < 0:
            raise SourceError(f"{path}: no {kind} arc on clk")
        table = re.compile(r'cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)').search(pin, at)
        if not table or table.group(1) not in axes:
            raise SourceError(f"{path}: no cell_rise table on a known template for {kind}")
        slews = axes[table.group(1)]
        values = [float(value) for value in table.group(2).split(",")]
        if len(values) != len(slews) or not slews[0] <= PIN_SLEW <= slews[-1]:
            raise SourceError(f"{path}: {kind} table does not span {PIN_SLEW} ps")
        for low, high, first, second in zip(slews, slews[1:], values, values[1:]):
            if low <= PIN_SLEW <= high:
                delays.append(first + (PIN_SLEW - low) / (high - low) * (second - first))
                break
    return delays


def mean_arrival(path, corner):
    text = read_source(path)
    tag = corner.lower()
    return float(find(rf"^mean register arrival, {tag}\s+({NUMBER}) ps$", text, path,
                      f"'mean register arrival, {tag}' line").group(1))


def insertion_table(caption, views, reports, design):
    body = []
    for corner in CORNERS:
        tag = corner.lower()
        low, high = tree_paths(views / f"{design}_{tag}.lib")
        mean = mean_arrival(reports / f"views_{tag}.rpt", corner)
        body.append(cells(corner, f"{low:.1f}", f"{high:.1f}", f"{mean:.1f}"))
    header = cells("Corner", "Min tree path", "Max tree path", "Mean register arrival")
    return simple_table(caption, header, body)


def table_5(build, run):
    tile = build / "sparse_tile"
    return insertion_table(f"Table 5. Tile clock insertion delay (ps), run {run}",
                           tile / "views", tile / "reports", "sparse_tile")


# The engine handed off is the one with IDENT.
def table_11(build, run):
    engine = build / "sparse_engine_ident"
    return insertion_table(f"Table 11. Engine clock insertion delay (ps), run {run}",
                           engine / "views", engine / "reports", "sparse_engine")


# ---------------------------------------------------------------------------
# Table 6: tile clocks in the routed engine
# ---------------------------------------------------------------------------
def table_6(build, run):
    path = build / "sparse_engine_ident" / "reports" / "final_clock.rpt"
    text = read_source(path)
    means = {}
    for corner in ("SS", "FF"):
        means[corner] = float(find(rf"^{corner.lower()}\s+({NUMBER})\s+\d+\s", text, path,
                                   f"top mean at {corner}").group(1))
    pins = {}
    pattern = re.compile(rf"^(u_tile_\w+)\s+(ss|ff)\s+({NUMBER}):({NUMBER})\s+{NUMBER}:{NUMBER}\s+"
                         rf"{NUMBER}:{NUMBER}\s+([-+]\d+\.\d)$", re.M)
    for instance, corner, early, late, offset in pattern.findall(text):
        pins[(instance, corner.upper())] = (early, late, offset)
    for instance in INSTANCES:
        for corner in ("SS", "FF"):
            if (instance, corner) not in pins:
                raise SourceError(f"{path}: no {instance} line at {corner}")

    body = []
    for instance in INSTANCES:
        row = [f"``{instance}``"]
        for corner in ("SS", "FF"):
            early, late, offset = pins[(instance, corner)]
            row += [f"{early} to {late}", offset]
        body.append(cells(*row))
    header = [["Instance"], ["Pin at SS"], ["Registers", "vs mean"], ["Pin at FF"], ["Registers", "vs mean"]]
    lines = simple_table(f"Table 6. Tile clocks in the engine (ps), run {run}", header, body)

    latest = max((float(offset), instance, corner) for (instance, corner), (_, _, offset) in pins.items())
    lines += paragraph(
        f"In run {run} the top's mean register arrival is {means['SS']:.1f} ps at SS and "
        f"{means['FF']:.1f} ps at FF, and the tiles' registers lie up to {latest[0]:.1f} ps after it "
        f"(``{latest[1]}`` at {latest[2]}).")
    return lines + tile_buffers(build, run)


# The tree stage sizes the buffers ahead of each tile's clk pin, and the ECO
# keeps them, so they are read from the engine's own build. Each line gives
# the shortfall before the buffers at SS, their count and cells, and the
# shortfall after them at SS and at FF.
def tile_buffers(build, run):
    path = build / "sparse_engine" / "reports" / "tile_clock_delay.rpt"
    text = read_source(path)
    pattern = re.compile(rf"^(u_tile_\w+)\s+({NUMBER})\s+(\d+)\s+(\S+(?:\s+[A-Za-z]\S*)*)\s+"
                         rf"({NUMBER})\s+({NUMBER})$", re.M)
    found = {instance: rest for instance, *rest in pattern.findall(text)}
    missing = [instance for instance in INSTANCES if instance not in found]
    if missing:
        raise SourceError(f"{path}: no line for {' '.join(missing)}")
    for instance in INSTANCES:
        count, names = int(found[instance][1]), found[instance][2].split()
        if count != len(names):
            raise SourceError(f"{path}: {instance} counts {count} buffers and names {len(names)}")
    before = [float(found[instance][0]) for instance in INSTANCES]
    after_ss = [float(found[instance][3]) for instance in INSTANCES]
    after_ff = [float(found[instance][4]) for instance in INSTANCES]
    sized = ", ".join(f"{found[instance][1]} (``{'``, ``'.join(found[instance][2].split())}``) "
                      f"at ``{instance}``" for instance in INSTANCES)
    return paragraph(
        f"Buffers ahead of the tiles' ``clk`` pins in run {run}: {sized}. On placement estimates "
        f"the tiles' registers lie {min(before):+.1f} to {max(before):+.1f} ps before the top's mean "
        f"register arrival at SS without them, and {min(after_ss):+.1f} to {max(after_ss):+.1f} ps "
        f"at SS and {min(after_ff):+.1f} to {max(after_ff):+.1f} ps at FF with them.")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
TABLES = [("4", table_4), ("5", table_5), ("6", table_6), ("11", table_11)]


def main():
    parser = argparse.ArgumentParser(description="Print Tables 4, 5, 6 and 11 of the integration "
                                                 "guide from a build folder.")
    parser.add_argument("build", type=Path, help="build folder, for example build")
    parser.add_argument("--run", required=True, help="run named in each table, for example S11")
    arguments = parser.parse_args()

    output, faults = [], []
    for number, table in TABLES:
        try:
            output += table(arguments.build, arguments.run)
        except (SourceError, OSError, ValueError) as error:
            faults.append(f"Table {number}: {error}")
    if faults:
        for fault in faults:
            print(f"integration tables: {fault}", file=sys.stderr)
        print(f"integration tables: FAIL, {len(faults)} of {len(TABLES)} tables not made", file=sys.stderr)
        return 1
    print(f".. Tables 4, 5, 6 and 11 of run {arguments.run}, from {arguments.build}")
    print()
    print("\n".join(output).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
