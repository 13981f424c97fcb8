#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py   Placed layout against the floorplan and scan targets
# ---------------------------------------------------------------------------

import argparse
import re
from pathlib import Path

from layout_views import (Box, CannotRun, Layout, configuration, kit_library, known_masters, layer_number, macro_box,
                          placed_box, run_main, utilization)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
# The specification's 54% holds for the placed tile with its scan flops,
# before the clock tree, which is the layout this check reads. Up to 6 points
# under it are allowed, the room that the clock tree, hold buffers and timing
# repair take later (8 to 24% more standard-cell area, 2 to 6 points of this
# core). One point over it is allowed for rounding of the core to whole rows
# and tracks.
UTILIZATION_TARGET_PCT = 54.0
UTILIZATION_BELOW_PCT  = 6.0
UTILIZATION_ABOVE_PCT  = 1.0

# No placement row may come closer to a macro than this, so that no cell
# abuts the macro's pins or its obstruction edge. A larger halo set in the
# flow binds instead.
KEEP_OUT_MIN_UM        = 1.0

LEVELS = {
    "tile": {
        "name":            "sparse_tile",
        "def":             "build/sparse_tile/global_place.def",
        "signal_layers":   (1, 6),
        "supply_top":      6,
        "macros":          {"fakeram_256x64": 4, "fakeram7_256x32": 4},
        "macro_rows":      2,
        "chains":          4,
    },
    "top": {
        "name":            "sparse_engine",
        "def":             "build/sparse_engine/global_place.def",
        "signal_layers":   (1, 7),
        "supply_top":      9,
        "tiles":           {"u_tile_nw": "FN", "u_tile_sw": "FN", "u_tile_ne": "N", "u_tile_se": "N"},
        "edges":           {"north": ["op_", "casc_in_", "clk", "rst_n"],
                            "south": ["res_", "casc_out_", "reg_", "scan_", "test_mode"],
                            "west":  ["wl_"]},
    },
}

SCAN_FLOP   = re.compile(r"^SDF[HL]x\d+_ASAP7")
PLAIN_FLOP  = re.compile(r"^(DFF\w*|DHLx\d+|DLLx\d+)_ASAP7")
PASS_CELL   = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")
EDGE_UM     = 0.001


# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

def judge_utilization(verdict, layout, library):
    share, cells, macros, core, rows = utilization(layout, library)
    low, high = UTILIZATION_TARGET_PCT - UTILIZATION_BELOW_PCT, UTILIZATION_TARGET_PCT + UTILIZATION_ABOVE_PCT
    verdict.judge(low <= share <= high,
                  f"utilization {share:.1f}% (cells {cells:.0f} um2 + macros {macros:.0f} um2 over core "
                  f"{core.width:.1f} x {core.height:.1f} um), window {low:.0f} to {high:.0f}% at global placement")
    return rows, core


# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

def free_rows(rows, blocked):
    free = []
    for row in rows:
        spans = [(row.x0, row.x1)]
        for box in blocked:
            if box.y0 >= row.y1 - EDGE_UM or box.y1 <= row.y0 + EDGE_UM:
                continue
            cut = []
            for start, end in spans:
                if box.x1 <= start or box.x0 >= end:
                    cut.append((start, end))
                    continue
                if box.x0 > start:
                    cut.append((start, box.x0))
                if box.x1 < end:
                    cut.append((box.x1, end))
            spans = cut
        free += [Box(start, row.y0, end, row.y1) for start, end in spans if end - start > EDGE_UM]
    return free


def clearances(box, free):
    """Distance from a macro to the nearest free row, beside it (x) and above or below it (y)."""
    beside = [max(segment.x0 - box.x1, box.x0 - segment.x1) for segment in free
              if segment.y1 > box.y0 + EDGE_UM and segment.y0 < box.y1 - EDGE_UM]
    over = [max(segment.y0 - box.y1, box.y0 - segment.y1) for segment in free
            if segment.x1 > box.x0 + EDGE_UM and segment.x0 < box.x1 - EDGE_UM]
    return min(beside, default=float("inf")), min(over, default=float("inf"))


def keep_outs(verdict, layout, library, rows, flow_halo):
    blocks = [item for item in layout.components.values() if library.masters[item.master].is_block]
    blocked = list(layout.blockages)
    for item in blocks:
        box = macro_box(item, library)
        blocked.append(box.grown(*item.halo) if item.halo else box)
    free = free_rows(rows, blocked)
    bars = [max([KEEP_OUT_MIN_UM] + flow_halo[axis]) for axis in ("x", "y")]
    narrow, smallest = [], [float("inf"), float("inf")]
    for item in blocks:
        found = clearances(macro_box(item, library), free)
        smallest = [min(old, new) for old, new in zip(smallest, found)]
        if any(value < bar - EDGE_UM for value, bar in zip(found, bars)):
            narrow.append(f"{item.name} x {found[0]:.2f} y {found[1]:.2f} um")
    source = "flow's halo and the check's minimum" if flow_halo["x"] or flow_halo["y"] else "check's minimum, no halo found in the flow"
    verdict.judge(blocks and not narrow,
                  f"keep-out around {len(blocks)} macros: smallest x {smallest[0]:.2f} um and y {smallest[1]:.2f} um, "
                  f"at least x {bars[0]:g} and y {bars[1]:g} um (the {source})"
                  + (f"; too narrow: {', '.join(narrow[:4])}" if narrow else ""))


def flow_files(flow):
    folders = [Path(flow), Path(flow).parent / "common"]
    return [path for folder in folders if folder.is_dir() for path in sorted(folder.rglob("*"))
            if path.is_file() and path.suffix in (".tcl", ".mk", ".cfg")]


def flow_halo_settings(flow):
    found = {"x": [], "y": []}
    for path in flow_files(flow):
        text = re.sub(r"#[^\n]*", "", path.read_text(errors="replace"))
        for axis, value in re.findall(r"(?:set\s+\w*halo\w*?|-halo_width)_([xy])\s+([\d.]+)\b", text):
            found[axis].append(float(value))
        for first, second in re.findall(r"(?:-halo|MACRO_PLACE_HALO\s*\??=)\s*[{\"]?\s*([\d.]+)\s+([\d.]+)", text):
            found["x"].append(float(first))
            found["y"].append(float(second))
    return found


# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

def signal_ports(layout):
    return [port for port in layout.ports.values() if not port.special and port.use not in ("POWER", "GROUND")]


def port_edges(port, die):
    edges = set()
    for _, box in port.shapes:
        if box.x0 <= die.x0 + EDGE_UM:
            edges.add("west")
        if box.x1 >= die.x1 - EDGE_UM:
            edges.add("east")
        if box.y0 <= die.y0 + EDGE_UM:
            edges.add("south")
        if box.y1 >= die.y1 - EDGE_UM:
            edges.add("north")
    return edges


def ports_on_edges(verdict, layout, wanted):
    ports = signal_ports(layout)
    if not ports:
        raise CannotRun(f"{layout.path} has no signal pins")
    unplaced = [port.name for port in ports if not port.placed or not port.shapes]
    wrong = []
    for port in ports:
        if port.name in unplaced:
            continue
        edge = wanted(port.name)
        if port_edges(port, layout.die) != {edge}:
            wrong.append(f"{port.name} on {'/'.join(sorted(port_edges(port, layout.die))) or 'no edge'}, not {edge}")
    verdict.judge(not unplaced, f"{len(ports) - len(unplaced)} of {len(ports)} signal pins placed"
                  + (f"; unplaced: {', '.join(unplaced[:6])}" if unplaced else ""))
    verdict.judge(not wrong, f"{len(ports) - len(unplaced) - len(wrong)} placed pins on their edge"
                  + (f"; {len(wrong)} elsewhere: {', '.join(wrong[:6])}" if wrong else ""))


# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

def macro_placement(verdict, layout, library, core, level):
    blocks = [item for item in layout.components.values() if library.masters[item.master].is_block]
    counts = {name: sum(item.master == name for item in blocks) for name in level["macros"]}
    verdict.judge(counts == level["macros"] and len(blocks) == sum(level["macros"].values()),
                  f"macros {', '.join(f'{count} {name}' for name, count in counts.items())} "
                  f"(expected {', '.join(f'{count} {name}' for name, count in level['macros'].items())}, found {len(blocks)} in all)")

    facing = []
    for item in blocks:
        master = library.masters[item.master]
        outline = Box(0, 0, master.width, master.height)
        body = macro_box(item, library)
        sides = set()
        for pin in master.pins.values():
            if pin.use in ("POWER", "GROUND"):
                continue
            for _, shape in pin.shapes:
                box = placed_box(shape, item.orient, outline, item.origin)
                centre = box.centre
                distances = {"west": centre[0] - body.x0, "east": body.x1 - centre[0],
                             "south": centre[1] - body.y0, "north": body.y1 - centre[1]}
                sides.add(min(distances, key=distances.get))
        if sides != {"west"}:
            facing.append(f"{item.name} ({item.orient}) pins face {'/'.join(sorted(sides)) or 'nothing'}")
    verdict.judge(not facing, f"macro pins face west on {len(blocks) - len(facing)} of {len(blocks)} macros"
                  + (f"; {', '.join(facing[:4])}" if facing else ""))

    rows = []
    for item in sorted(blocks, key=lambda entry: macro_box(entry, library).centre[1]):
        y = macro_box(item, library).centre[1]
        if rows and abs(y - rows[-1][0]) < 1.0:
            rows[-1][1].append(item)
        else:
            rows.append((y, [item]))
    mixed = [f"row at y {y:.1f} holds {', '.join(sorted(item.master for item in members))}" for y, members in rows
             if any(sum(item.master == name for item in members) != count // level["macro_rows"]
                    for name, count in level["macros"].items())]
    verdict.judge(len(rows) == level["macro_rows"] and not mixed,
                  f"{len(rows)} macro rows (expected {level['macro_rows']}, each with half of each macro)"
                  + (f"; {'; '.join(mixed)}" if mixed else ""))

    middle = core.centre[0]
    west = [item.name for item in blocks if macro_box(item, library).x0 < middle]
    verdict.judge(not west, f"every macro east of the core's middle (x {middle:.1f} um)"
                  + (f"; west of it: {', '.join(west[:4])}" if west else ""))


def tile_placement(verdict, layout, level):
    problems = []
    for name, orient in level["tiles"].items():
        item = layout.components.get(name)
        if item is None or item.origin is None:
            problems.append(f"{name} missing or unplaced")
        elif item.orient != orient:
            problems.append(f"{name} is {item.orient}, not {orient}")
    verdict.judge(not problems, f"tile orientations {', '.join(f'{name} {orient}' for name, orient in level['tiles'].items())}"
                  + (f"; {', '.join(problems)}" if problems else ""))


# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

def scan(verdict, layout, library, level, require):
    flops = {item.name for item in layout.components.values() if SCAN_FLOP.match(item.master)}
    plain = [f"{item.name} ({item.master})" for item in layout.components.values() if PLAIN_FLOP.match(item.master)]
    verdict.judge(flops and not plain, f"{len(flops)} scan flip-flops, {len(plain)} plain flip-flops or latches"
                  + (f": {', '.join(plain[:4])}" if plain else ""))

    count = level["chains"]
    names = [f"scan_{side}[{index}]" for side in ("in", "out") for index in range(count)]
    missing = [name for name in names if name not in layout.ports]
    verdict.judge(not missing, f"scan ports scan_in[{count - 1}:0] and scan_out[{count - 1}:0]"
                  + (f"; missing: {', '.join(missing)}" if missing else ""))
    if missing:
        return

    net_of = {}
    for net, pins in layout.nets.items():
        for pin in pins:
            net_of[pin] = net
    chains, faults = [], []
    for index in range(count):
        chain, fault = trace(layout, library, net_of, index)
        if chain is None and fault is None:
            continue
        if fault:
            faults.append(f"chain {index}: {fault}")
        else:
            chains.append(chain)
    if not chains and not faults:
        text = "scan chains not stitched yet at this stage: no scan_in port drives a scan input"
        if require:
            verdict.failed(text)
        else:
            verdict.note(text)
        return
    on_chains = [name for chain in chains for name in chain]
    left = flops - set(on_chains)
    lengths = ", ".join(str(len(chain)) for chain in chains)
    verdict.judge(len(chains) == count and not faults and not left and len(on_chains) == len(set(on_chains)),
                  f"{len(chains)} of {count} scan chains stitched (lengths {lengths or 'none'}), "
                  f"{len(left)} scan flip-flops on no chain" + (f"; {'; '.join(faults)}" if faults else ""))


def trace(layout, library, net_of, index):
    """(flip-flops in order, fault) of chain index; (None, None) where it is not stitched."""
    net = net_of.get(("PIN", f"scan_in[{index}]"))
    chain, seen = [], set()
    while True:
        if net is None or net in seen:
            return (None, None) if not chain and net is None else (chain, f"loops or breaks after {len(chain)} flip-flops")
        seen.add(net)
        sinks = [(instance, pin) for instance, pin in layout.nets[net] if (instance, pin) != ("PIN", f"scan_in[{index}]")]
        ends = [pin for instance, pin in sinks if instance == "PIN" and pin.startswith("scan_out")]
        inputs = [instance for instance, pin in sinks if pin == "SI" and instance in layout.components
                  and SCAN_FLOP.match(layout.components[instance].master)]
        passes = [instance for instance, pin in sinks if instance in layout.components
                  and PASS_CELL.match(layout.components[instance].master)]
        if ends:
            if ends != [f"scan_out[{index}]"]:
                return chain, f"ends on {', '.join(ends)}"
            return (chain, None) if chain else (chain, "scan_in drives scan_out with no flip-flop between")
        if len(inputs) > 1:
            return chain, f"net {net} feeds {len(inputs)} scan inputs"
        if not inputs and len(passes) > 1:
            # A flip-flop's output also feeds logic; keep the buffer that leads on to the chain
            passes = [instance for instance in passes if leads_on(layout, library, net_of, instance, index, 4)]
        if inputs:
            chain.append(inputs[0])
            step = inputs[0]
        elif len(passes) == 1:
            step = passes[0]
        else:
            return (None, None) if not chain else (chain, f"breaks at net {net} after {len(chain)} flip-flops")
        net = output_net(layout, library, net_of, step)


def output_net(layout, library, net_of, instance):
    master = library.masters[layout.components[instance].master]
    outputs = [name for name, pin in master.pins.items() if pin.direction == "OUTPUT" and pin.use == "SIGNAL"]
    return next((net_of[(instance, name)] for name in outputs if (instance, name) in net_of), None)


def leads_on(layout, library, net_of, instance, index, depth):
    """True where a buffer's output reaches a scan input or scan_out[index] through at most depth buffers."""
    net = output_net(layout, library, net_of, instance)
    if net is None or depth == 0:
        return False
    for sink, pin in layout.nets[net]:
        if (sink, pin) == ("PIN", f"scan_out[{index}]"):
            return True
        if sink in layout.components:
            master = layout.components[sink].master
            if pin == "SI" and SCAN_FLOP.match(master):
                return True
            if PASS_CELL.match(master) and leads_on(layout, library, net_of, sink, index, depth - 1):
                return True
    return False


# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

def flow_layer_settings(flow):
    found = []
    for path in flow_files(flow):
        text = re.sub(r"#[^\n]*", "", path.read_text(errors="replace"))
        statements = re.findall(r"set_routing_layers\b[^\n]*?-signal\s+\{?\s*(\S+?)-(\S+?)[\s}]", text + "\n")
        statements += re.findall(r"MIN_ROUTING_LAYER\s*\??:?=\s*(M\d+)[\s\S]*?MAX_ROUTING_LAYER\s*\??:?=\s*(M\d+)", text)
        if re.search(r"set_routing_layers\b", text) and not statements:
            statements = [("?", "?")]
        found += [(path, low, high) for low, high in statements]
    return found


def routing_layers(verdict, layout, level, flow):
    low, high = level["signal_layers"]
    pins = {layer for port in signal_ports(layout) for layer, _ in port.shapes}
    over = sorted(layer for layer in pins | layout.routed_layers
                  if layer_number(layer) is None or not low <= layer_number(layer) <= high)
    verdict.judge(not over, f"signal pins and wires on {', '.join(sorted(pins | layout.routed_layers)) or 'no layer'}, "
                  f"allowed M{low} to M{high}" + (f"; outside: {', '.join(over)}" if over else ""))
    supply = sorted(layer for layer in layout.special_layers
                    if layer_number(layer) is None or layer_number(layer) > level["supply_top"])
    verdict.judge(layout.special_layers and not supply,
                  f"supply wires on {', '.join(sorted(layout.special_layers, key=lambda name: layer_number(name) or 0)) or 'no layer'}"
                  f", at most M{level['supply_top']}" + (f"; above it: {', '.join(supply)}" if supply else ""))

    if not Path(flow).is_dir():
        raise CannotRun(f"no flow folder {flow}")
    settings = flow_layer_settings(flow)
    literal = [(path, first, last) for path, first, last in settings if layer_number(first) and layer_number(last)]
    if literal:
        wrong = [f"{path.name}: {first}-{last}" for path, first, last in literal
                 if layer_number(last) != high or layer_number(first) < low]
        verdict.judge(not wrong, f"flow's signal layers {', '.join(f'{first}-{last}' for _, first, last in literal)} "
                      f"end on M{high}" + (f"; wrong: {', '.join(wrong)}" if wrong else ""))
    elif settings:
        verdict.note("the flow sets routing layers, but not literally; judged from the DEF alone")
    else:
        verdict.failed(f"the flow sets no routing layers (set_routing_layers) under {flow}")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def tile_edge(name):
    return "west"


def top_edge(level):
    def edge(name):
        for side, prefixes in level["edges"].items():
            if any(name == prefix or name.startswith(prefix) for prefix in prefixes):
                return side
        return "a listed edge"
    return edge


def body(verdict):
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--level", choices=LEVELS, default="tile")
    parser.add_argument("--def", dest="layout", help="placed DEF (default: the level's global placement)")
    parser.add_argument("--flow", help="the level's layout scripts and settings (default: flow/NAME)")
    parser.add_argument("--config", help="sign-off configuration, for the tile's LEF at the top")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a hardened tile")
    parser.add_argument("--require-chains", action="store_true", help="fail where the chains are not stitched yet")
    arguments = parser.parse_args()
    level = LEVELS[arguments.level]
    path = arguments.layout or level["def"]
    flow = arguments.flow or f"flow/{level['name']}"
    verdict.note(f"{path} at the {arguments.level} level")

    extra = list(arguments.lef)
    if arguments.level == "top" and not extra:
        settings = configuration(arguments.config or f"signoff/{level['name']}.toml")
        extra = [entry["lef"] for entry in settings.get("macro", []) if entry.get("name") == "sparse_tile" and entry.get("lef")]
    library = kit_library(extra)
    layout = Layout(path)
    known_masters(layout, library)

    if arguments.level == "tile":
        rows, core = judge_utilization(verdict, layout, library)
        keep_outs(verdict, layout, library, rows, flow_halo_settings(flow))
        ports_on_edges(verdict, layout, tile_edge)
        macro_placement(verdict, layout, library, core, level)
        scan(verdict, layout, library, level, arguments.require_chains)
    else:
        tile_placement(verdict, layout, level)
        ports_on_edges(verdict, layout, top_edge(level))
        verdict.note("at the top, utilization and channels are judged by check_utilization_channels_slvt.py; "
                     "scan chains are not traced")
    routing_layers(verdict, layout, level, flow)


if __name__ == "__main__":
    run_main("check_floorplan", body)
