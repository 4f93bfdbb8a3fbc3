"""Streams a routed DEF to GDS with KLayout and merges the cells' own layouts into it.

Layers follow the platform's layer map, so pins land on the datatype that the decks read and labels on
their own. Masters without a layout of their own (the fakeram memories, hardened blocks without a GDS)
stay empty cells of their name, which the decks take as black boxes.

    $PYTHON_EXE scripts/gds_merge.py --def D --lef L... --gds G... --lyt T --out O [--empty PATTERN...]
"""

import argparse
import fnmatch
import os
import re
import sys
import tempfile

import klayout.db as db


def layer_map(lyt):
    text = open(lyt).read()
    lefdef = text[text.index("<lefdef>"):text.index("</lefdef>")]
    entries = re.findall(r"'([^']+)'", re.search(r"layer_map\((.*?)\)</layer-map>", lefdef).group(1))
    return db.LayerMap.from_string("\n".join(entries))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", default=[])
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--empty", nargs="*", default=[], help="masters that may stay without a layout")
    args = parser.parse_args()

    # The DEF is read at the cells' database unit, since a layout read into another keeps its numbers
    # and takes the new unit.
    unit = db.Layout()
    unit.read(args.gds[0])

    # the DEF, with every master as an empty cell of its name
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = unit.dbu
    # the reader takes relative LEF paths from the DEF's folder
    config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    config.read_lef_with_def = False
    config.layer_map = layer_map(args.lyt)
    config.create_other_layers = False
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    masters = {layout.cell(index).name for index in top.each_child_cell()}

    # The cells' layouts, added into the empty cells of the same name. A hardened block's GDS also holds
    # the standard cells and vias that the layout has by then, which would be drawn twice, so those are
    # emptied in a copy of it first.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    with tempfile.TemporaryDirectory() as scratch:
        for gds in args.gds:
            part = db.Layout()
            part.read(gds)
            for cell in part.each_cell():
                if layout.has_cell(cell.name) and not layout.cell(cell.name).is_empty():
                    cell.clear()
            copy = os.path.join(scratch, "part.gds")
            part.write(copy)
            layout.read(copy, merge)

    # nothing but the top and what it uses
    used = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell()]:
        if index not in used:
            layout.delete_cell(index)

    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        cell.ghost_cell = False
        if cell.is_empty() and cell.name in masters and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
            missing.append(cell.name)
    if missing:
        sys.exit(f"no layout for {len(missing)} masters: {' '.join(sorted(missing)[:20])}")

    layout.write(args.out)
    print(f"wrote {args.out}: top {top.name}, {len(masters)} masters, empty cells allowed for {' '.join(args.empty) or 'none'}")


if __name__ == "__main__":
    main()
