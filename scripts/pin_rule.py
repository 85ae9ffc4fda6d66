#!/usr/bin/env python3
"""Signal pins of a level's outline, placed by rule from the release 1.2 table."""
import argparse
import math
import re
import sys
from decimal import Decimal
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_table import natural, read_table  # noqa: E402

TRACK = {"X": Decimal("0.48"), "Y": Decimal("0.42")}


def tcl_settings(*paths):
    values = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+(-?[0-9.]+)\s*$", line)
            if match:
                values[match.group(1)] = Decimal(match.group(2))
    return values


def added_pins(path):
    """Pins of a level that release 1.2 lacks, as pairs of the new pin and the pin it follows."""
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+pins_added\s+\{(.*)\}\s*$", line)
        if match:
            words = match.group(1).split()
            if len(words) % 2:
                sys.exit(f"pin_rule: pins_added of {path} is not a list of pairs")
            return list(zip(words[0::2], words[1::2]))
    return []


def add_pins(pins, additions):
    """Each new pin takes the direction, size and place of the pin it follows, on the other of the
    two pin layers of its edge, so that it sorts right after that pin."""
    other_layer = {"Metal2": "Metal4", "Metal4": "Metal2", "Metal3": "Metal5", "Metal5": "Metal3"}
    for name, after in additions:
        if name in pins:
            sys.exit(f"pin_rule: {name} is in the release 1.2 table already")
        if after not in pins or len(pins[after]["shapes"]) != 1:
            sys.exit(f"pin_rule: {name} follows {after}, which has no single shape in the table")
        if natural(name) <= natural(after):
            sys.exit(f"pin_rule: {name} does not sort after {after}")
        layer, box, extra = pins[after]["shapes"][0]
        pins[name] = dict(pins[after], name=name, shapes=[(other_layer[layer], box, extra)])


def sram_size(lef):
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", Path(lef).read_text(), re.M)
    if not match:
        sys.exit(f"pin_rule: no SIZE in {lef}")
    return Decimal(match.group(1)), Decimal(match.group(2))


def grid_below(value, origin, pitch):
    return origin + math.floor((value - origin) / pitch + Decimal("1e-6")) * pitch


def grid_above(value, origin, pitch):
    return origin + math.ceil((value - origin) / pitch - Decimal("1e-6")) * pitch


def outline(values, sram):
    """Die, SRAM rows and the open stretch of each edge, as floorplan.tcl lays them out."""
    sram_width, sram_height = sram
    site, row = values["site_width"], values["row_height"]
    core_x0, core_y0 = values["core_margin_x"], values["core_margin_y"]
    core_x1 = core_x0 + values["core_sites"] * site
    core_y1 = core_y0 + values["core_rows"] * row
    die = (core_x1 + core_x0, core_y1 + core_y0)
    east_x = grid_below(core_x1 - sram_width, core_x0, site)
    north1_y = grid_below(core_y1 - sram_height, core_y0, row)
    north2_y = grid_below(north1_y - values["channel_north"] - sram_height, core_y0, row)
    south2_y = grid_above(core_y0 + sram_height + values["channel_south"], core_y0, row)
    clearance = values["pin_edge_clearance"]

    # West between SRAMs 4 and 2, east between SRAMs 6 and 3, south between SRAMs 5 and 6,
    # north between SRAMs 0 and 1.
    windows = {
        "west": (south2_y + sram_height + clearance, north2_y - clearance),
        "east": (core_y0 + sram_height + clearance, north2_y - clearance),
        "south": (core_x0 + sram_width + clearance, east_x - clearance),
        "north": (core_x0 + sram_width + clearance, east_x - clearance),
    }
    return die, windows


def edge(box, die):
    if box[0] <= 0:
        return "west"
    if box[2] >= die[0]:
        return "east"
    if box[1] <= 0:
        return "south"
    if box[3] >= die[1]:
        return "north"
    return None


def place(old_die, old_windows, new_die, new_windows, pins):
    """New boxes by name: each edge's pins keep their order and their share of the stretch, and
    stand on the tracks at least one track apart."""
    groups = {}
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"pin_rule: {name} has {len(pin['shapes'])} shapes")
        layer, box, _ = pin["shapes"][0]
        side = edge(box, old_die)
        if side is None:
            sys.exit(f"pin_rule: {name} lies on no edge of the release 1.2 die")
        groups.setdefault(side, []).append((name, layer, box))

    placed = {}
    for side, members in groups.items():
        axis = "Y" if side in ("west", "east") else "X"
        track = TRACK[axis]
        low, high = old_windows[side]
        new_low, new_high = new_windows[side]
        scale = (new_high - new_low) / (high - low)
        members.sort(key=lambda member: ((member[2][1] + member[2][3]) if axis == "Y"
                                         else (member[2][0] + member[2][2]), natural(member[0])))
        centres = []
        for name, layer, box in members:
            centre = (box[1] + box[3]) / 2 if axis == "Y" else (box[0] + box[2]) / 2
            if not low <= centre <= high:
                sys.exit(f"pin_rule: {name} at {centre} lies outside the release 1.2 stretch {low} to {high}")
            centres.append(round((new_low + (centre - low) * scale) / track))

        # one track apart, pushed forward and then back inside the stretch
        first = math.ceil(new_low / track)
        last = math.floor(new_high / track)
        for index in range(len(centres)):
            floor = first if index == 0 else centres[index - 1] + 1
            centres[index] = max(centres[index], floor)
        for index in reversed(range(len(centres))):
            ceiling = last if index == len(centres) - 1 else centres[index + 1] - 1
            centres[index] = min(centres[index], ceiling)
        if centres and centres[0] < first:
            sys.exit(f"pin_rule: {len(centres)} {side} pins do not fit {new_low} to {new_high} um")

        for (name, layer, box), centre in zip(members, centres):
            half_width = (box[2] - box[0]) / 2
            half_height = (box[3] - box[1]) / 2
            position = centre * track
            if side == "west":
                new_box = (Decimal(0), position - half_height, box[2] - box[0], position + half_height)
            elif side == "east":
                new_box = (new_die[0] - (box[2] - box[0]), position - half_height, new_die[0],
                           position + half_height)
            elif side == "south":
                new_box = (position - half_width, Decimal(0), position + half_width, box[3] - box[1])
            else:
                new_box = (position - half_width, new_die[1] - (box[3] - box[1]), position + half_width,
                           new_die[1])
            placed[name] = (layer, new_box)
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="pin table of the release 1.2 layout")
    parser.add_argument("--source-level", required=True, help="level settings of the 2.x outline")
    parser.add_argument("--level", required=True, help="level settings of the new outline")
    parser.add_argument("--settings", required=True, help="flow settings")
    parser.add_argument("--sram-lef", required=True, help="SRAM of the new level")
    parser.add_argument("--source-sram-lef", help="SRAM of the 2.x outline, by default --sram-lef")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pins, old_die_box, problems = read_table(arguments.source)
    if problems:
        sys.exit("pin_rule: " + "; ".join(problems))
    old_sram = sram_size(arguments.source_sram_lef or arguments.sram_lef)
    old_die, old_windows = outline(tcl_settings(arguments.settings, arguments.source_level), old_sram)
    if (Decimal(0), Decimal(0)) + old_die != old_die_box:
        sys.exit(f"pin_rule: the 2.x settings give a die of {old_die}, the table {old_die_box}")
    add_pins(pins, added_pins(arguments.level))
    new_die, new_windows = outline(tcl_settings(arguments.settings, arguments.level),
                                   sram_size(arguments.sram_lef))
    placed = place(old_die, old_windows, new_die, new_windows, pins)

    lines = [
        f"# Written by scripts/pin_rule.py from {arguments.source} for {arguments.level}",
        "# kind\tname\tdirection\tuse\tlayer\tx0\ty0\tx1\ty1 (um, die coordinates)",
        "\t".join(["die", "-", "-", "-", "-", "0.000", "0.000", f"{new_die[0]:.3f}", f"{new_die[1]:.3f}"]),
    ]
    for name in sorted(placed, key=natural):
        layer, box = placed[name]
        pin = pins[name]
        lines.append("\t".join(["pin", name, pin["direction"], pin["use"], layer] + [f"{v:.3f}" for v in box]))
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    for side in ("west", "east", "south", "north"):
        low, high = new_windows[side]
        print(f"pin_rule: {side} stretch {low:.2f} to {high:.2f} um")
    print(f"pin_rule: {len(placed)} signal pins on a die of {new_die[0]:.2f} x {new_die[1]:.2f} um, "
          f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
