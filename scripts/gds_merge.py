#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        names.update(re.findall(r"^\s*MACRO\s+(\S+)", Path(path).read_text(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS, with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # the layer map and DEF options are the platform's; its LEF paths are relative to the DEF's
    # folder, and a via whose LEF is not found is dropped with only a warning, so they are given here
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(Path(path).resolve()) for path in args.lef]

    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # the LEF abstracts of cells and macros make way for their layouts; vias stay
    macros = macro_names(args.lef)
    for cell in layout.each_cell():
        if cell.name in macros:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = sorted(cell.name for cell in merged.each_cell()
                     if cell.is_empty() and cell.name != args.top and not (allowed and allowed.fullmatch(cell.name)))
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")
    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
    if empty:
        print(f"cells left without layout: {' '.join(empty)}")

    merged.write(args.output)
    print(f"wrote {args.output}: {merged.cells()} cells")


if __name__ == "__main__":
    main()
