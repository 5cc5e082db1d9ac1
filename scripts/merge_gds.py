#!/usr/bin/env python3
# GDS merge

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="GDS files of the cells")
    parser.add_argument("--blackbox", default="fakeram", help="prefix of macros that ship without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    # The LEF files are given by absolute path, because the technology file
    # looks for its own relative to the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"merge_gds: read {args.def_file}, top cell {top.name}, {layout.cells()} cells")

    # Replace each cell's abstract with its layout
    replaced = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for source in library.each_cell():
            if not layout.has_cell(source.name) or source.name in replaced:
                continue
            target = layout.cell(source.name)
            target.clear()
            target.copy_tree(source)
            replaced.add(source.name)
        print(f"merge_gds: {path}: {len(replaced)} cells replaced so far")

    # Empty the macros that have no layout
    # The SRAM macros ship as LEF and Liberty only, so they stay as empty
    # cells and are judged as black boxes by their pins.
    masters = set()
    for path in args.lef:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    masters.add(words[1])
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name not in masters or cell.name in replaced:
            continue
        if cell.name.startswith(args.blackbox):
            cell.clear()
            print(f"merge_gds: {cell.name} left empty")
            continue
        missing.append(cell.name)
    if missing:
        print(f"merge_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")
        return 1

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
