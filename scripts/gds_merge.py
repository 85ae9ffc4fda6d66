#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's layouts of its cells and SRAMs."""

import argparse
import os
import re
import sys

import klayout.db as db

# the kit's datatype for fill, which its density rules count
FILL_DATATYPE = 22


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--map", dest="map_file", required=True, help="DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, technology first")
    parser.add_argument("--gds", action="append", required=True, help="GDS file of cells")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--allow-empty", default="",
                        help="pattern of cells that may have no layout")
    parser.add_argument("--out", required=True, help="GDS file to write")
    return parser.parse_args()


def def_fill_count(path):
    """Rectangles in the FILLS section of a DEF"""
    count = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("FILLS ")
            elif line.startswith("END FILLS"):
                break
            else:
                count += line.count("RECT")
    return count


def main():
    args = parse_arguments()

    # The technology file names no LEF and would look for them beside the DEF. Streamed from
    # elsewhere, the vias would then be lost with only a warning, so every path is given here.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.map_file = os.path.abspath(args.map_file)

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # The reader puts the DEF's fill into a cell of its own. Its shapes are moved into the top,
    # where sign-off expects fill, before the cells below the top are cleared.
    fill_cell = layout.cell(f"{args.top}_DEF_FILL")
    if fill_cell is not None:
        for instance in list(top.each_inst()):
            if instance.cell_index == fill_cell.cell_index():
                instance.flatten()
        layout.delete_cell(fill_cell.cell_index())
    fill_shapes = sum(top.shapes(index).size() for index in layout.layer_indexes()
                      if layout.get_info(index).datatype == FILL_DATATYPE)

    # LEF views give way to the layouts; the vias that the DEF placed stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # only the top and what it uses
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    vias = 0
    for cell in merged.each_cell():
        if cell.name.startswith("VIA_"):
            vias += 1
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            missing.append(cell.name)
    orphans = [cell.name for cell in merged.top_cells() if cell.name != args.top]

    faults = []
    if missing:
        faults.append(f"{len(missing)} cells without layout, such as {', '.join(missing[:5])}")
    if orphans:
        faults.append(f"cells outside {args.top}: {', '.join(orphans[:5])}")
    if vias == 0:
        faults.append("no via cells: the DEF's vias were not read")
    def_fills = def_fill_count(args.def_file)
    if fill_shapes != def_fills:
        faults.append(f"{fill_shapes} fill shapes in the top against {def_fills} in the DEF")
    if faults:
        for fault in faults:
            print(f"gds_merge: {fault}", file=sys.stderr)
        sys.exit(1)

    merged.write(args.out)
    instances = sum(1 for _ in merged_top.each_inst())
    print(f"gds_merge: {args.out}, top {args.top}, {instances} instances, "
          f"{merged.cells()} cells, {vias} via cells, {fill_shapes} fill shapes")


if __name__ == "__main__":
    main()
