#!/usr/bin/env python3
"""Activ fill for the merged HSYNC layout, in the top cell, where the kit's filler rules allow it."""
import argparse
import sys

import klayout.db as db

# layers as the kit's layer map numbers them
ACTIV, GATPOLY, CONT, NWELL, NBULAY, TRANS, PWELL_BLOCK = (1, 0), (5, 0), (6, 0), (31, 0), (32, 0), (26, 0), (46, 21)
ACTIV_FILL = (1, 22)

# Clearances of the kit's Activ filler rules (AFil.c, c1, d, e, i), with 0.1 um to spare, and
# 1.5 um from the die edge, so that the chip's own Activ may come as close as its rules allow.
CLEARANCE_UM = {ACTIV: 0.52, GATPOLY: 1.2, CONT: 1.2, NWELL: 1.1, NBULAY: 1.1, TRANS: 1.1,
                PWELL_BLOCK: 1.6}
EDGE_UM = 1.5

# Squares from large to small, each with its pitch; the gap stays above the 0.42 um of AFil.b.
TILES_UM = [(4.0, 4.6), (2.0, 2.6), (1.2, 1.7)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="merged layout, filled in place")
    parser.add_argument("--top", default="hsync")
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-density", type=float, default=35.0,
                        help="global Activ density in percent that the filled layout must reach")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"activ_fill: no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    die = top.bbox()

    def region(layer):
        index = layout.find_layer(*layer)
        return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))

    # room for fill: the die less its edge and every shape that the rules keep fill from
    room = db.Region(die.enlarged(-round(EDGE_UM / dbu), -round(EDGE_UM / dbu)))
    activ = region(ACTIV)
    for layer, clearance in CLEARANCE_UM.items():
        shapes = activ if layer == ACTIV else region(layer)
        if not shapes.is_empty():
            room -= shapes.sized(round(clearance / dbu))
    # Fill inside an n-well must keep its distance to the well's edge from the inside too.
    nwell = region(NWELL)
    room -= nwell - nwell.sized(-round(CLEARANCE_UM[NWELL] / dbu))
    existing = region(ACTIV_FILL)
    room -= existing.sized(round(0.5 / dbu))

    fill = db.Region()
    for size, pitch in TILES_UM:
        side, step = round(size / dbu), round(pitch / dbu)
        candidates = db.Region()
        bounds = room.bbox()
        for x in range(bounds.left, bounds.right - side + 1, step):
            for y in range(bounds.bottom, bounds.top - side + 1, step):
                candidates.insert(db.Box(x, y, x + side, y + side))
        placed = candidates.inside(room)
        fill += placed
        room -= placed.sized(round(0.5 / dbu))

    fill_index = layout.layer(*ACTIV_FILL)
    top.shapes(fill_index).insert(fill)
    die_area = die.area() * dbu * dbu
    activ_area = (activ + fill + existing).merged().area() * dbu * dbu
    density = 100.0 * activ_area / die_area
    layout.write(args.out)
    print(f"activ_fill: {fill.count()} squares, {fill.area() * dbu * dbu:.0f} um2 of fill, "
          f"Activ density {density:.2f}% of the die")
    if density < args.min_density:
        print(f"activ_fill: Activ density {density:.2f}% is under {args.min_density}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
