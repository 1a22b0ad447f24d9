#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--black-box", default="^$", help="cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # CELL LAYOUTS
    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)

    # DEF WITH THE PLATFORM'S LAYER MAP
    # LEF paths are given absolute, because the technology file would look for them beside the DEF
    # and a missing technology LEF drops every via with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # BLACK BOXES
    # A cell with no layout stays an empty cell under its own name. Only the macros named may do so.
    black_box = re.compile(args.black_box)
    used = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in used if layout.cell(name).is_empty())
    unexpected = [name for name in missing if not black_box.match(name)]
    for name in missing:
        print(f"no layout for {name}: {'black box' if black_box.match(name) else 'ERROR'}")
    if unexpected:
        print(f"{len(unexpected)} cells have no layout", file=sys.stderr)
        return 1

    layout.write(args.output)
    print(f"wrote {args.output}: top cell {top.name}, {len(used)} cell types, {len(missing)} black boxes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
