import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"error: {args.top} is not in {args.def_file}")
        return 1

    # abstracts out, vias of the DEF kept
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        print(f"reading {path}")
        layout.read(path, gds_options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and cell.cell_index() != merged_top.cell_index():
            if allowed and allowed.fullmatch(cell.name):
                print(f"empty by permission: {cell.name}")
            else:
                print(f"error: no layout for {cell.name}")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"error: orphan cell {cell.name}")
            errors += 1

    # no time stamps, so that a rebuild gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    merged.write(args.out, save_options)
    print(f"wrote {args.out}: {sum(1 for _ in merged.each_cell())} cells")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
