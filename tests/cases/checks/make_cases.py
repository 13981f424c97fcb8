#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_cases.py   Generates good and bad inputs for the own checks
# ---------------------------------------------------------------------------

import argparse
import json
from pathlib import Path

UNITS      = 1000
SITE_W     = 54
SITE_H     = 270
CORE_X0    = 540
CORE_Y0    = 1080
SITES      = 2600
ROWS       = 374
HALO       = 2000
MACRO_GAP  = 2000
CHAINS     = 4
FLOPS      = 400

MACROS = {"fakeram_256x64": (16720, 42000), "fakeram7_256x32": (8360, 42000)}
CORE_X1 = CORE_X0 + SITES * SITE_W
CORE_Y1 = CORE_Y0 + ROWS * SITE_H
DIE     = (0, 0, CORE_X1 + 540, CORE_Y1 + 1080)

# Cell area that puts the good tile at about 53.5%
FILL_CELL      = ("BUFx24_ASAP7_75t_R", 1620)
FLOP_CELL      = ("SDFHx1_ASAP7_75t_R", 1350)
GOOD_CELL_AREA = 3371.0


# ---------------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------------

def macro_places(rows=2):
    """(name, master, x, y, orient): a value and an index macro per slot, in two rows on the east side."""
    places = []
    heights = [CORE_Y0 + 3240 + row * (42000 + 4320) for row in range(rows)]
    order = ["fakeram_256x64", "fakeram7_256x32"] * 2
    for row, y in enumerate(heights):
        x = CORE_X1
        for column, master in reversed(list(enumerate(order))):
            x -= MACROS[master][0]
            slot = 2 * row + column // 2
            kind = "value" if master == "fakeram_256x64" else "index"
            places.append((f"u_store/u_{kind}_{slot}/u_ram", master, x, y, "N"))
            x -= MACRO_GAP
    return places


def row_lines(macros, halo=HALO, skip=()):
    lines, number = [], 0
    for row in range(ROWS):
        y0 = CORE_Y0 + row * SITE_H
        blocked = sorted((x - halo, x + MACROS[master][0] + halo) for name, master, x, y, _ in macros
                         if name not in skip and y - halo < y0 + SITE_H and y + MACROS[master][1] + halo > y0)
        start = CORE_X0
        spans = []
        for low, high in blocked + [(CORE_X1, CORE_X1)]:
            end = CORE_X0 + max(0, (low - CORE_X0) // SITE_W) * SITE_W
            if end - start >= SITE_W:
                spans.append((start, end))
            start = max(start, CORE_X0 + -(-(high - CORE_X0) // SITE_W) * SITE_W)
        for start, end in spans:
            orient = "FS" if row % 2 else "N"
            lines.append(f"ROW ROW_{number} asap7sc7p5t {start} {y0} {orient} DO {(end - start) // SITE_W} BY 1 STEP {SITE_W} 0 ;")
            number += 1
    return lines


def tile_ports(north_port=None, pin_layer="M4"):
    ports = ([("clk", "INPUT"), ("rst_n", "INPUT"), ("scan_en", "INPUT"), ("test_mode", "INPUT")]
             + [(f"scan_in[{index}]", "INPUT") for index in range(CHAINS)]
             + [(f"scan_out[{index}]", "OUTPUT") for index in range(CHAINS)]
             + [(f"step_data[{index}]", "INPUT") for index in range(16)]
             + [(f"casc_out_data[{index}]", "OUTPUT") for index in range(16)])
    lines = []
    for number, (name, direction) in enumerate(ports):
        y = CORE_Y0 + 2000 + number * 1000
        layer = pin_layer if number == 5 else "M4"
        if name == north_port:
            place = f"+ PLACED ( {20000 + number * 1000} {DIE[3] - 36} ) N"
            shape = f"+ LAYER M5 ( -12 -36 ) ( 12 36 )"
        else:
            place = f"+ PLACED ( 36 {y} ) N"
            shape = f"+ LAYER {layer} ( -36 -12 ) ( 36 12 )"
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n  {shape}\n  {place} ;")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.append(f"- {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}\n"
                     f"  + LAYER M6 ( -500 -5000 ) ( 500 5000 )\n  + FIXED ( 60000 50000 ) N ;")
    return lines


def tile_def(cell_area=GOOD_CELL_AREA, macros=None, halo=HALO, skip_halo=(), flop=FLOP_CELL[0], north_port=None,
             pin_layer="M4", stitched=0, supply_layer="M6"):
    macros = macros or macro_places()
    components = [f"- {name} {master} + FIXED ( {x} {y} ) {orient} ;" for name, master, x, y, orient in macros]
    flops = [f"u_reg_{index}" for index in range(FLOPS)]
    for index, name in enumerate(flops):
        master = flop if index == 7 else FLOP_CELL[0]
        components.append(f"- {name} {master} + PLACED ( {CORE_X0 + (index % 40) * 1620} {CORE_Y0 + (index // 40) * SITE_H} ) N ;")
    fill = max(0, int((cell_area - FLOPS * FLOP_CELL[1] * SITE_H / 1e6) / (FILL_CELL[1] * SITE_H / 1e6)))
    for index in range(fill):
        components.append(f"- u_logic_{index} {FILL_CELL[0]} + PLACED ( {CORE_X0 + (index % 40) * 1620} "
                          f"{CORE_Y0 + 3000 + (index // 40) * SITE_H % 90000} ) N ;")
    for index in range(CHAINS):
        components.append(f"- u_tie_{index} TIELOx1_ASAP7_75t_R + PLACED ( {CORE_X0} {CORE_Y0 + index * SITE_H} ) N ;")

    nets = []
    length = FLOPS // CHAINS
    for index in range(CHAINS):
        members = flops[index * length:(index + 1) * length]
        if index < stitched:
            nets.append(f"- scan_in[{index}] ( PIN scan_in[{index}] ) ( {members[0]} SI ) ;")
            for first, second in zip(members, members[1:]):
                nets.append(f"- {first}_scan ( {first} QN ) ( {second} SI ) ;")
            nets.append(f"- scan_out[{index}] ( PIN scan_out[{index}] ) ( {members[-1]} QN ) ;")
        else:
            nets.append(f"- scan_in[{index}] ( PIN scan_in[{index}] ) ;")
            nets.append(f"- scan_out[{index}] ( PIN scan_out[{index}] ) ( u_tie_{index} L ) ;")

    ports = tile_ports(north_port, pin_layer)
    special = [f"- {name} ( * {name} ) + USE {use}\n  + ROUTED {supply_layer} 1000 + SHAPE STRIPE ( 60000 {CORE_Y0} ) ( 60000 {CORE_Y1} )\n"
               f"  NEW M1 72 + SHAPE FOLLOWPIN ( {CORE_X0} {CORE_Y0} ) ( {CORE_X1} {CORE_Y0} ) ;"
               for name, use in (("VDD", "POWER"), ("VSS", "GROUND"))]
    rows = row_lines(macros, halo, skip_halo)
    return "\n".join([
        "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN sparse_tile ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( {DIE[0]} {DIE[1]} ) ( {DIE[2]} {DIE[3]} ) ;",
        *rows,
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(ports)} ;", *ports, "END PINS",
        f"SPECIALNETS {len(special)} ;", *special, "END SPECIALNETS",
        f"NETS {len(nets)} ;", *nets, "END NETS",
        "END DESIGN", ""])


# ---------------------------------------------------------------------------
# Engine
# ---------------------------------------------------------------------------

TILE_W, TILE_H = DIE[2], DIE[3]


def tile_lef():
    return "\n".join([
        "VERSION 5.8 ;", "MACRO sparse_tile", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
        f"  SIZE {TILE_W / UNITS:.3f} BY {TILE_H / UNITS:.3f} ;",
        "  PIN clk", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT", "      LAYER M4 ;",
        "        RECT 0.000 1.000 0.072 1.024 ;", "    END", "  END clk", "END sparse_tile", "END LIBRARY", ""])


def engine_def(channel_um=10.0):
    spine = 45000
    channel = int(channel_um * UNITS)
    width, height = 2 * TILE_W + spine, 2 * TILE_H + channel
    places = {"u_tile_sw": (0, 0, "FN"), "u_tile_nw": (0, TILE_H + channel, "FN"),
              "u_tile_se": (TILE_W + spine, 0, "N"), "u_tile_ne": (TILE_W + spine, TILE_H + channel, "N")}
    components = [f"- {name} sparse_tile + FIXED ( {x} {y} ) {orient} ;" for name, (x, y, orient) in places.items()]
    return "\n".join([
        "VERSION 5.8 ;", "DESIGN sparse_engine ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {width} {height} ) ;",
        f"ROW ROW_0 asap7sc7p5t {TILE_W} 0 N DO {spine // SITE_W} BY 1 STEP {SITE_W} 0 ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS", "END DESIGN", ""])


# ---------------------------------------------------------------------------
# Netlists and reports
# ---------------------------------------------------------------------------

def netlist(slvt_share, cells=200):
    slow = int(cells * slvt_share)
    lines = ["module sparse_tile (clk);", "  input clk;"]
    for index in range(cells):
        flavour = "SL" if index < slow else "R"
        lines.append(f"  BUFx2_ASAP7_75t_{flavour} u_cell_{index} (.A(clk), .Y());")
    lines.append("  TAPCELL_ASAP7_75t_SL u_tap_0 ();")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def report(name, rails, status="pass"):
    items = [{"name": f"drop/{rail}", "status": status,
              "text": f"{value:.5g} % (at most 1.5), {value * 7:.3g} mV at u_cell ({1:g}, {2:g})" if status != "error"
              else "analyze_power_grid gave no voltages"} for rail, value in rails.items()]
    return json.dumps({"version": "test", "name": name, "top": name, "verdict": "OPEN",
                       "figures": {}, "checks": {"ir": {"status": status, "items": items, "figures": {}, "notes": []}}}, indent=1)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the inputs of the own checks' tests.")
    parser.add_argument("folder")
    folder = Path(parser.parse_args().folder)
    settings = {
        "flow_good":      "set macro_halo_x 2.0\nset macro_halo_y 2.0\nset_routing_layers -signal M2-M6 -clock M4-M6\n",
        "flow_wide_halo": "set macro_halo_x 3.0\nset macro_halo_y 2.0\nset_routing_layers -signal M2-M6 -clock M4-M6\n",
        "flow_no_layers": "set macro_halo_x 2.0\nset macro_halo_y 2.0\nglobal_placement -density 0.6\n",
    }
    for name, text in settings.items():
        (folder / name).mkdir(parents=True, exist_ok=True)
        (folder / name / "floorplan.tcl").write_text(text)

    three_rows = macro_places()
    three_rows[-1] = three_rows[-1][:3] + (three_rows[-1][3] + 5000, "N")
    flipped = [entry if index else entry[:4] + ("FN",) for index, entry in enumerate(macro_places())]
    files = {
        "tile_good.def":         tile_def(),
        "tile_stitched.def":     tile_def(stitched=CHAINS),
        "tile_sparse.def":       tile_def(cell_area=1000.0),
        "tile_crowded.def":      tile_def(cell_area=4300.0),
        "tile_no_keep_out.def":  tile_def(skip_halo=(macro_places()[0][0],)),
        "tile_flipped.def":      tile_def(macros=flipped),
        "tile_three_rows.def":   tile_def(macros=three_rows),
        "tile_north_pin.def":    tile_def(north_port="step_data[3]"),
        "tile_m7_pin.def":       tile_def(pin_layer="M7"),
        "tile_m7_supply.def":    tile_def(supply_layer="M7"),
        "tile_plain_flop.def":   tile_def(flop="DFFHQNx1_ASAP7_75t_R"),
        "tile_part_stitched.def": tile_def(stitched=2),
        "sparse_tile.lef":       tile_lef(),
        "engine_good.def":       engine_def(10.0),
        "engine_wide.def":       engine_def(13.0),
        "engine_overlap.def":    engine_def(-1.0),
        "slvt_low.v":            netlist(0.20),
        "slvt_high.v":           netlist(0.30),
        "ir_tile.json":          report("sparse_tile", {"VDD": 0.4, "VSS": 0.3}),
        "ir_engine.json":        report("sparse_engine", {"VDD": 1.4, "VSS": 1.2}),
        "ir_engine_high.json":   report("sparse_engine", {"VDD": 2.7, "VSS": 1.2}),
        "ir_engine_error.json":  report("sparse_engine", {"VDD": 0.0, "VSS": 0.0}, "error"),
        "ir_engine_one_rail.json": report("sparse_engine", {"VDD": 1.0}),
    }
    for name, text in files.items():
        (folder / name).write_text(text)


if __name__ == "__main__":
    main()
