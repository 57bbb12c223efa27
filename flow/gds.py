#!/usr/bin/env python3
# ============================================================================
# gds.py  Streams a routed DEF with the cell layouts
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

from settings import read_lef_macros

# prBoundary, boundary purpose
OUTLINE_LAYER = (189, 4)


def read_def(args):
    """The DEF with its LEFs, read by the kit's layer map and reader settings."""
    technology = db.Technology()
    technology.load(os.path.abspath(args.lyt))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # Paths are given whole, because the technology's own paths count from
    # the DEF's folder and a miss only warns, which drops the signal vias.
    lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(args.lyt)), lefdef.map_file)
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    # Cells are left as empty references, to be filled from their own GDS.
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.defin, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Writes the GDS of a routed level.")
    parser.add_argument("--def", dest="defin", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--outline", nargs="*", default=[], help="cells with no layout, drawn as their outline")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: {args.top} is not in {args.defin}")

    for path in args.gds:
        layout.read(path)

    # A black box without a layout is drawn as its outline alone.
    sizes = read_lef_macros(args.lef)
    outline = layout.layer(*OUTLINE_LAYER)
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in args.outline:
            width, height, _ = sizes[cell.name]
            cell.shapes(outline).insert(db.DBox(0, 0, width, height))
            cell.ghost_cell = False
        elif cell.is_ghost_cell():
            missing.append(cell.name)
    if missing:
        sys.exit("error: no layout for " + ", ".join(sorted(set(missing))[:20]))

    # Only the level's own tree is written.
    merged = db.Layout()
    merged.dbu = layout.dbu
    copy = merged.create_cell(args.top)
    copy.copy_tree(top)
    # No time stamps, so that the same layout always gives the same file.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"{args.out}: {len(list(merged.each_cell()))} cells, top {args.top}")


if __name__ == "__main__":
    main()
