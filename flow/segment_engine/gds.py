# ============================================================================
# gds.py : GDS of a routed level from its DEF and cell layouts
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and hardened blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    # The reader takes a relative LEF path from the DEF's folder, and a LEF
    # it does not find leaves its macros as empty boxes placed without their
    # size, so every LEF is named here with its full path
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    # Cells stay empty shells from the DEF and take their shapes from the GDS
    options.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # A cell name already filled keeps its first layout, so the copies of the
    # kit's cells inside a block's GDS do not double the kit's own
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, merge)

    if layout.top_cells() and len(layout.top_cells()) != 1:
        extra = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
        for name in extra:
            layout.cell(name).prune_cell()

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
            if not (allowed and allowed.fullmatch(cell.name)):
                missing.append(cell.name)
    if missing:
        print("gds: no layout for " + ", ".join(sorted(set(missing))), file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"gds: {args.out} with {len(list(top.called_cells()))} cells below {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
