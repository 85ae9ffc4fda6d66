#!/usr/bin/env python3
"""Global-route overflow of HSYNC by 100 um tile and direction, with the nets that cross the worst tiles."""
import argparse
import collections
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"violation type: (\w+) congestion\s*\n\s*srcs: (.*?)\n.*?congestion:(\d+)\s*\n"
                   r"\s*bbox = \(([\d.]+), ([\d.]+)\)", re.S)


def net_class(name):
    """Nets grouped by the unit in their name; buffer and synthesis nets by their pattern."""
    name = name.replace("net:", "").replace("\\", "")
    if name.startswith(("u_", "g_lane")):
        return name.split(".")[0] if not name.startswith("g_lane") else "g_lane"
    return re.sub(r"\d+", "N", re.sub(r"\[.*", "", name))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of the global route")
    parser.add_argument("--tile", type=float, default=100.0)
    parser.add_argument("--top", type=int, default=8)
    arguments = parser.parse_args()

    text = Path(arguments.report).read_text()
    entries = ENTRY.findall(text)
    if not entries and "violation type" in text:
        sys.exit(f"congestion_tiles: no entry of {arguments.report} could be read")
    tiles = collections.Counter()
    nets = collections.defaultdict(collections.Counter)
    directions = collections.Counter()
    for direction, sources, overflow, x, y in entries:
        key = (int(float(x) // arguments.tile), int(float(y) // arguments.tile), direction)
        tiles[key] += int(overflow)
        directions[direction] += int(overflow)
        for name in sources.split():
            nets[key][net_class(name)] += 1
    print(f"{len(entries)} edges over capacity, overflow {sum(directions.values())} tracks: "
          + ", ".join(f"{name.lower()} {count}" for name, count in sorted(directions.items())))
    print(f"{'x (um)':>12} {'y (um)':>12}  {'direction':10} {'tracks':>6}  nets crossing")
    for (column, row, direction), overflow in tiles.most_common(arguments.top):
        classes = ", ".join(f"{name} {count}" for name, count in nets[(column, row, direction)].most_common(4))
        print(f"{column * arguments.tile:5.0f}-{(column + 1) * arguments.tile:<6.0f} "
              f"{row * arguments.tile:5.0f}-{(row + 1) * arguments.tile:<6.0f}  {direction:10} {overflow:6d}  {classes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
