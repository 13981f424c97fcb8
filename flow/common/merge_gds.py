# ---------------------------------------------------------------------------
# merge_gds.py   Routed DEF and cell layouts into one GDS
# ---------------------------------------------------------------------------
import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--black-box", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # ---------------------------------------------------------------------
    # Reader settings
    # ---------------------------------------------------------------------
    # The platform's technology file gives the layer map, pin and label
    # datatypes. Its LEF paths are relative to where it was made, so the LEF
    # files are named here in full.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_layout_files = arguments.gds
    config.macro_resolution_mode = 2

    # ---------------------------------------------------------------------
    # Read and merge
    # ---------------------------------------------------------------------
    # Every cell is taken from its layout by name and stays an instance. A
    # cell that no layout holds is left empty, which sign-off reads as a black
    # box drawn by its LEF pins.
    layout = db.Layout()
    layout.read(arguments.def_file, options)

    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {arguments.top} in {arguments.def_file}")
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    pattern = re.compile(arguments.black_box) if arguments.black_box else None
    missing = []
    boxes = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA"):
            if pattern and pattern.fullmatch(cell.name):
                boxes.append(cell.name)
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"merge_gds: no layout for {', '.join(sorted(missing))}")
    if boxes:
        print(f"merge_gds: black boxes with no layout: {', '.join(sorted(boxes))}")

    # ---------------------------------------------------------------------
    # Write
    # ---------------------------------------------------------------------
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(arguments.out, save)
    print(f"merge_gds: {arguments.out}, top cell {top.name}, {len(list(top.each_inst()))} instances")


if __name__ == "__main__":
    main()
