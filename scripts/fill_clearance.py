#!/usr/bin/env python3
"""Fill shapes of a routed DEF that lie closer than the fill's spacing to metal that an ECO added:
wires, vias and patches that the earlier DEF lacks. The router keeps only the layers' own spacing
to fill, which is less than the kit's fill rules ask."""
import argparse
import json
import sys
from collections import defaultdict

import layer_changes

GRID = 10000


def layer_widths(lef_path):
    widths = {}
    name = None
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2 and name is None:
            name = words[1]
        elif name and words[:1] == ["WIDTH"] and name not in widths:
            widths[name] = float(words[1])
        elif name and words[:2] == ["END", name]:
            name = None
    return widths


def via_rects(lef_path):
    """Rectangles of each LEF via, by layer, in microns around its origin."""
    rects = {}
    name = None
    layer = None
    for line in open(lef_path):
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0].upper() == "VIA":
            name = words[1]
            rects[name] = []
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and words[:1] == ["RECT"]:
            rects[name].append((layer, tuple(float(value) for value in words[1:5])))
        elif name and words[:2] == ["END", name]:
            name = None
    return rects


def added_rects(start, final, lef_path, units):
    vias = layer_changes.via_layers([lef_path], start["VIAS"] + final["VIAS"])
    added = layer_changes.route_shapes(final["NETS"], vias) - layer_changes.route_shapes(start["NETS"], vias)
    widths = layer_widths(lef_path)
    shapes = via_rects(lef_path)
    rects = []
    for key in added:
        kind, layer = key[0], key[1]
        if kind == "wire":
            width = int(key[2]) if key[2] else round(widths[layer] * units)
            (x0, y0), (x1, y1) = key[3]
            half = width // 2
            rects.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
        elif kind == "patch":
            (x, y), (dx0, dy0, dx1, dy1) = key[3]
            rects.append((layer, x + dx0, y + dy0, x + dx1, y + dy1))
        elif kind == "enclosure":
            via = key[2]
            if via not in shapes:
                sys.exit(f"fill_clearance: via {via} of an added route is not a LEF via")
            x, y = key[3]
            for via_layer, (ax0, ay0, ax1, ay1) in shapes[via]:
                if via_layer == layer:
                    rects.append((layer, x + round(ax0 * units), y + round(ay0 * units),
                                  x + round(ax1 * units), y + round(ay1 * units)))
    return rects


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--routed", required=True, help="DEF after the ECO's routing, fill included")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--rules", required=True, help="fill rules (JSON) with each layer's space_to_non_fill")
    parser.add_argument("--out", required=True, help="fill rectangles to take out: layer x0 y0 x1 y1")
    arguments = parser.parse_args()

    start, units = layer_changes.sections(arguments.start)
    routed, _ = layer_changes.sections(arguments.routed)
    rects = added_rects(start, routed, arguments.lef, units)
    rules = json.load(open(arguments.rules))["layers"]

    index = defaultdict(list)
    for layer, x0, y0, x1, y1 in rects:
        if layer not in rules:
            continue
        space = round(rules[layer]["non-opc"]["space_to_non_fill"] * units)
        for gx in range((x0 - space) // GRID, (x1 + space) // GRID + 1):
            for gy in range((y0 - space) // GRID, (y1 + space) // GRID + 1):
                index[(layer, gx, gy)].append((x0 - space, y0 - space, x1 + space, y1 + space))

    conflicts = []
    for (layer, (x0, y0, x1, y1)), count in layer_changes.fill_shapes(routed["FILLS"]).items():
        near = False
        for gx in range(x0 // GRID, x1 // GRID + 1):
            for gy in range(y0 // GRID, y1 // GRID + 1):
                for bx0, by0, bx1, by1 in index.get((layer, gx, gy), ()):
                    if x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0:
                        near = True
                        break
                if near:
                    break
            if near:
                break
        if near:
            conflicts.extend([(layer, x0, y0, x1, y1)] * count)

    with open(arguments.out, "w") as out:
        for row in sorted(conflicts):
            out.write("\t".join(str(value) for value in row) + "\n")
    print(f"fill_clearance: {len(rects)} added shapes, {len(conflicts)} fill shapes closer to them "
          f"than the fill rules allow")


if __name__ == "__main__":
    main()
