"""Merge a routed DEF with the layouts of its cells and macros into one GDS.

Usage: python3 def2gds.py --def FINAL.def --map LAYERS.map --lef TECH.lef --lef ... --gds CELLS.gds --gds ... --top TOP --out OUT.gds
"""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.map, *args.lef, *args.gds]:
        if not os.path.isfile(path):
            sys.exit(f"def2gds: missing input {path}")

    # cell and macro layouts, which replace the LEF abstracts
    sources = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        sources.append(layout)

    # LEF paths are absolute here, so the DEF's own folder does not matter
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layouts = sources
    config.macro_resolution_mode = 2
    config.produce_fills = True

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"def2gds: no cell {args.top} in {args.def_file}")

    # every instantiated master must come from a GDS, not from its abstract (vias are the DEF's own)
    provided = set()
    for source in sources:
        provided.update(cell.name for cell in source.each_cell())
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA"):
            continue
        if cell.is_empty() or cell.name not in provided:
            missing.append(cell.name)
    if missing:
        sys.exit(f"def2gds: {len(missing)} cells have no layout, such as {sorted(missing)[:5]}")

    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    layout.write(args.out)
    print(f"def2gds: wrote {args.out} with {len(list(top.each_child_cell()))} cell masters under {args.top}")


if __name__ == "__main__":
    main()
