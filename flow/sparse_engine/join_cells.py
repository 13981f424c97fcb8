# ---------------------------------------------------------------------------
# join_cells.py   Fold the tiles' copies of shared cells into one
# ---------------------------------------------------------------------------
import argparse
import re
import sys

import klayout.db as db


def same_layout(layout, first, second):
    """Both cells draw the same shapes and labels on every layer."""
    for layer in layout.layer_indexes():
        one = db.Region(first.begin_shapes_rec(layer))
        two = db.Region(second.begin_shapes_rec(layer))
        if not (one ^ two).is_empty():
            return False
        texts_one = sorted((text.string, text.x, text.y) for text in db.Texts(first.begin_shapes_rec(layer)).each())
        texts_two = sorted((text.string, text.x, text.y) for text in db.Texts(second.begin_shapes_rec(layer)).each())
        if texts_one != texts_two:
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)

    # A block's GDS brings its own copy of every kit cell and via it uses,
    # which the reader keeps beside the top's under a name with "$1". The
    # copies are folded into the top's cell where both draw the same, so
    # that every instance names the library cell.
    copy_name = re.compile(r"^(.+)\$\d+$")
    joined = 0
    different = []
    for cell in list(layout.each_cell()):
        match = copy_name.match(cell.name)
        if not match:
            continue
        original = layout.cell(match.group(1))
        if original is None:
            continue
        if not same_layout(layout, original, cell):
            different.append(cell.name)
            continue
        # child_inst() is the live instance in the parent. inst() is only a
        # copy, and setting its cell left the parent pointing at the copy,
        # which delete_cell then took out with all its instances.
        for parent in list(cell.each_parent_inst()):
            parent.child_inst().cell_index = original.cell_index()
        if not cell.is_top() or cell.parent_cells() > 0:
            sys.exit(f"join_cells: {cell.name} is still placed after folding")
        layout.delete_cell(cell.cell_index())
        joined += 1

    if different:
        sys.exit(f"join_cells: copies that differ from the top's cell: {', '.join(sorted(different))}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(arguments.out, save)
    print(f"join_cells: {joined} copies joined, {arguments.out}")


if __name__ == "__main__":
    main()
