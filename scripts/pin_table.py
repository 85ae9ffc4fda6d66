#!/usr/bin/env python3
"""Pins and die area of a layout's DEF against a pin table: the release 1.2 layout's, which every
2.x release keeps as it is, or a level's own, whose pins keep the 1.2 order along each edge."""
import argparse
import hashlib
import re
import sys
from decimal import Decimal
from pathlib import Path

TOKEN = re.compile(r'"[^"]*"|[();]|(?:\\.|[^\s();"])+')

# a pin's own coordinates turned to each orientation, about its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
PLACEMENTS = ("PLACED", "FIXED", "COVER")
SUPPLY_USES = ("POWER", "GROUND")


class Unparsed(Exception):
    pass


class Layout:
    """Pins, die area, units and tracks of one DEF; problems is empty only when all were read."""

    def __init__(self, path):
        self.problems = []
        self.pins = {}
        self.die = None
        self.tracks = {}
        self.entries = {}
        try:
            data = Path(path).read_bytes()
        except OSError as error:
            self.problems.append(("read", f"{path}: {error.strerror}"))
            return
        self.sha256 = hashlib.sha256(data).hexdigest()
        self.text = data.decode("utf-8", errors="replace")

        units = re.findall(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", self.text, re.M)
        if len(units) != 1:
            self.problems.append(("read", f"{path}: {len(units)} UNITS DISTANCE MICRONS lines"))
            return
        self.units = int(units[0])
        self.decimals = next((k for k in range(7) if 10 ** k % self.units == 0), None)
        if self.decimals is None:
            self.problems.append(("read", f"{path}: {self.units} units per um do not divide a power of ten"))
            return

        dies = re.findall(r"^\s*DIEAREA\s+([^;]*);", self.text, re.M)
        if len(dies) != 1:
            self.problems.append(("die", f"{len(dies)} DIEAREA lines in the DEF"))
        else:
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", dies[0])
            if len(points) < 2 or re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", "", dies[0]).strip():
                self.problems.append(("die", f"DIEAREA {dies[0].strip()} unparsed"))
            else:
                self.die = tuple(self.um(int(v)) for point in points for v in point)

        tracks = re.findall(r"^\s*TRACKS\s+([XY])\s+-?\d+\s+DO\s+\d+\s+STEP\s+(\d+)"
                            r"(?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?\s+LAYER\s+([^;]*);", self.text, re.M)
        for axis, step, layers in tracks:
            for layer in layers.split():
                self.tracks[(axis, layer)] = int(step)

        starts = list(re.finditer(r"^\s*PINS\s+(\d+)\s*;", self.text, re.M))
        ends = list(re.finditer(r"^\s*END\s+PINS\b", self.text, re.M))
        if len(starts) != 1 or len(ends) != 1 or ends[0].start() < starts[0].end():
            self.problems.append(("read", f"{path}: {len(starts)} PINS and {len(ends)} END PINS lines"))
            return
        self.count_span = starts[0].span(1)
        self.read_pins(starts[0].end(), ends[0].start())
        if len(self.entries) != int(starts[0].group(1)):
            self.problems.append(("unparsed", f"PINS {starts[0].group(1)} heads {len(self.entries)} entries"))

    def um(self, value):
        return Decimal(value) / self.units

    def read_pins(self, begin, end):
        # comments blanked, not cut, so that token offsets stay those of the file
        section = re.sub(r"(?m)^[ \t]*#.*$", lambda match: " " * len(match.group()), self.text[begin:end])
        tokens = [(match.group(), begin + match.start(), begin + match.end())
                  for match in TOKEN.finditer(section)]
        index = 0
        while index < len(tokens):
            stop = next((i for i in range(index, len(tokens)) if tokens[i][0] == ";"), None)
            entry = tokens[index:stop]
            if stop is None:
                self.problems.append(("unparsed", f"PINS entry with no ';': {' '.join(t[0] for t in entry)[:80]}"))
                return
            name = entry[1][0] if len(entry) > 1 and entry[0][0] == "-" else None
            if name is None:
                self.problems.append(("unparsed", f"PINS entry {' '.join(t[0] for t in entry)[:80]}"))
            elif name in self.entries:
                self.problems.append(("twice", f"{name}: two PINS entries"))
            else:
                self.entries[name] = (entry[0][1], tokens[stop][2])
                try:
                    pin = self.read_pin(entry[2:])
                except Unparsed as error:
                    self.problems.append(("unparsed", f"{name}: {error}"))
                else:
                    pin["name"] = name
                    self.pins[name] = pin
                    if not pin["shapes"]:
                        self.problems.append(("no shape", name))
            index = stop + 1

    def read_pin(self, tokens):
        pin = {"direction": "-", "use": "SIGNAL", "ports": [], "shapes": []}
        port = None
        position = 0

        def take(count=1):
            nonlocal position
            if position + count > len(tokens):
                raise Unparsed("entry ends early")
            taken = tokens[position:position + count]
            position += count
            return taken

        def point():
            left, x, y, right = take(4)
            if left[0] != "(" or right[0] != ")" or not re.fullmatch(r"-?\d+", x[0]) \
                    or not re.fullmatch(r"-?\d+", y[0]):
                raise Unparsed(f"point {' '.join(t[0] for t in (left, x, y, right))}")
            return x, y

        while position < len(tokens):
            plus, keyword = take(2)
            keyword = keyword[0]
            if plus[0] != "+":
                raise Unparsed(f"'{plus[0]}' where '+' was expected")
            if keyword in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                value = take()[0][0]
                if keyword in ("DIRECTION", "USE"):
                    pin[keyword.lower()] = value
            elif keyword == "SPECIAL":
                continue
            elif keyword.startswith("ANTENNA"):
                while position < len(tokens) and tokens[position][0] != "+":
                    position += 1
            elif keyword == "PORT":
                port = {"rects": [], "place": None}
                pin["ports"].append(port)
            elif keyword == "LAYER":
                if port is None:
                    port = {"rects": [], "place": None}
                    pin["ports"].append(port)
                layer = take()[0]
                while position < len(tokens) and tokens[position][0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    take(2)
                port["rects"].append((layer, point(), point()))
            elif keyword in ("POLYGON", "VIA"):
                raise Unparsed(f"{keyword} shapes are not read")
            elif keyword in PLACEMENTS:
                if port is None:
                    port = {"rects": [], "place": None}
                    pin["ports"].append(port)
                if port["place"] is not None:
                    raise Unparsed("two placements in one port")
                x, y = point()
                orientation = take()[0]
                if orientation[0] not in ORIENTATIONS:
                    raise Unparsed(f"orientation {orientation[0]}")
                port["place"] = (x, y, orientation)
            else:
                raise Unparsed(f"keyword {keyword}")

        # shapes in die coordinates
        for port in pin["ports"]:
            if port["rects"] and port["place"] is None:
                raise Unparsed("a port has shapes but no placement")
            for layer, low, high in port["rects"]:
                x, y, orientation = port["place"]
                turn = ORIENTATIONS[orientation[0]]
                corners = [turn(int(low[0][0]), int(low[1][0])), turn(int(high[0][0]), int(high[1][0]))]
                xs = [int(x[0]) + corner[0] for corner in corners]
                ys = [int(y[0]) + corner[1] for corner in corners]
                box = (min(xs), min(ys), max(xs), max(ys))
                pin["shapes"].append((layer[0], tuple(self.um(v) for v in box), layer))
        pin["shapes"].sort(key=lambda shape: (shape[1], shape[0]))
        return pin

    def format(self, value):
        return f"{value:.{self.decimals}f}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def write_table(layout, path, source):
    lines = [
        f"# Written by scripts/pin_table.py from {source}, DEF sha256 {layout.sha256}",
        "# kind\tname\tdirection\tuse\tlayer\tx0\ty0\tx1\ty1 (um, die coordinates)",
        "\t".join(["die", "-", "-", "-", "-"] + [layout.format(v) for v in layout.die]),
    ]
    for name in sorted(layout.pins, key=natural):
        pin = layout.pins[name]
        for layer, box, _ in pin["shapes"]:
            lines.append("\t".join(["pin", name, pin["direction"], pin["use"], layer]
                                   + [layout.format(v) for v in box]))
    Path(path).write_text("\n".join(lines) + "\n")


def read_table(path):
    """Pins and die of the table, and the problems met on the way."""
    pins, die, problems = {}, None, []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        return pins, die, [f"{path}: {error.strerror}"]
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "die" and len(fields) >= 9 and len(fields) % 2 == 1 and die is None:
                die = tuple(Decimal(v) for v in fields[5:])
                continue
            if fields[0] == "pin" and len(fields) == 9:
                name, direction, use, layer = fields[1:5]
                box = tuple(Decimal(v) for v in fields[5:])
                pin = pins.setdefault(name, {"name": name, "direction": direction, "use": use, "shapes": []})
                if (pin["direction"], pin["use"]) == (direction, use):
                    pin["shapes"].append((layer, box, None))
                    continue
        except ArithmeticError:
            pass
        problems.append(f"line {number} unparsed: {line[:80]}")
    if die is None:
        problems.append("no die row")
    if not pins:
        problems.append("no pins")
    for pin in pins.values():
        pin["shapes"].sort(key=lambda shape: (shape[1], shape[0]))
    return pins, die, problems


def um_box(box):
    return "(" + " ".join(f"{v.normalize():f}" for v in box) + ")"


def compare_pin(table_pin, pin):
    name = pin["name"]
    lines = []
    for key in ("direction", "use"):
        if table_pin[key] != pin[key]:
            lines.append(f"FAIL {key} {name}: {table_pin[key]} in the table, {pin[key]} in the DEF")
    table_shapes, shapes = table_pin["shapes"], pin["shapes"]
    if len(table_shapes) != len(shapes):
        lines.append(f"FAIL shapes {name}: {len(table_shapes)} in the table, {len(shapes)} in the DEF")
        return lines

    # shapes paired in order of position, so a change of layer keeps its pair
    found = {"layer": [], "size": [], "moved": []}
    for (table_layer, table_box, _), (layer, box, _) in zip(table_shapes, shapes):
        if table_layer != layer:
            found["layer"].append(f"{table_layer} in the table, {layer} in the DEF at {um_box(box)}")
        table_size = (table_box[2] - table_box[0], table_box[3] - table_box[1])
        size = (box[2] - box[0], box[3] - box[1])
        if table_size != size:
            found["size"].append(f"{um_box(table_size)} in the table, {um_box(size)} in the DEF")
        table_centre = (table_box[0] + table_box[2], table_box[1] + table_box[3])
        centre = (box[0] + box[2], box[1] + box[3])
        if table_centre != centre:
            shift = ((centre[0] - table_centre[0]) / 2, (centre[1] - table_centre[1]) / 2)
            found["moved"].append(f"{um_box(table_box)} in the table, {um_box(box)} in the DEF, "
                                  f"by {um_box(shift)} um")
    for kind, details in found.items():
        if not details:
            continue
        count = f"{len(details)} of {len(shapes)} shapes, such as " if len(shapes) > 1 else ""
        lines.append(f"FAIL {kind} {name}: {count}{details[0]}")
    return lines


def supply_names(pins):
    return {name for name, pin in pins.items() if pin["use"] in SUPPLY_USES}


def check(layout, table_path, signals=False):
    lines = [f"FAIL {kind} {problem}" for kind, problem in layout.problems]
    table_pins, table_die, table_problems = read_table(table_path)
    lines += [f"FAIL table {problem}" for problem in table_problems]
    if layout.die is not None and table_die is not None and layout.die != table_die:
        lines.append(f"FAIL die {um_box(table_die)} in the table, {um_box(layout.die)} in the DEF")
    # A level whose supply pins come with the power grid has a table of signal pins alone.
    names = set(layout.entries)
    scope = ""
    if signals:
        left_out = (supply_names(layout.pins), supply_names(table_pins))
        names -= left_out[0]
        table_pins = {name: pin for name, pin in table_pins.items() if name not in left_out[1]}
        scope = (f"signal pins only ({len(left_out[0])} supply pins of the DEF and {len(left_out[1])} "
                 "of the table left out), ")
        if not table_pins:
            lines.append("FAIL table no signal pins")
    # pin by pin only where both sides were read
    if any(kind == "read" for kind, _ in layout.problems) or not table_pins:
        return lines, f"pin_table: {scope}pins not compared, {len(lines)} failed"
    for name in sorted(set(table_pins) | names, key=natural):
        if name not in names:
            lines.append(f"FAIL missing {name}: in the table, not in the DEF")
        elif name not in table_pins:
            lines.append(f"FAIL extra {name}: in the DEF, not in the table")
        elif name in layout.pins:
            lines += compare_pin(table_pins[name], layout.pins[name])
    count = len([name for name in layout.pins if name in names])
    summary = (f"pin_table: {scope}{count} pins of the DEF against {len(table_pins)} of the table, "
               + (f"{len(lines)} failed" if lines else "every pin and the die equal"))
    return lines, summary


def along(edge, box):
    """Twice the centre of a shape along its edge."""
    return box[1] + box[3] if edge in ("west", "east") else box[0] + box[2]


def sign(value):
    return (value > 0) - (value < 0)


def check_order(layout, reference_path, added=()):
    """Signal pins of the DEF against those of a reference table, whose outline may differ: the
    same names, directions, layers, sizes and edges, and the same order along each edge. Pins that
    share a place along an edge in the reference (stacked on two layers) may come in either order.
    The added pins, which the level has and the reference lacks, are left out."""
    reference, reference_die, problems = read_table(reference_path)
    lines = [f"FAIL table {problem}" for problem in problems]
    if any(kind == "read" for kind, _ in layout.problems) or layout.die is None or len(layout.die) != 4 \
            or reference_die is None or len(reference_die) != 4:
        lines.append(f"FAIL order not compared: no rectangular die read from the DEF or from {reference_path}")
        return lines, f"pin_table: order not compared, {len(lines)} failed"
    reference = {name: pin for name, pin in reference.items() if pin["use"] not in SUPPLY_USES}
    names = set(layout.entries) - supply_names(layout.pins)

    places = {}
    for name in sorted(set(reference) | names, key=natural):
        if name not in names:
            lines.append(f"FAIL missing {name}: in {reference_path}, not in the DEF")
            continue
        if name not in reference:
            if name not in added:
                lines.append(f"FAIL extra {name}: in the DEF, not in {reference_path}")
            continue
        if name not in layout.pins:
            continue
        pin, other = layout.pins[name], reference[name]
        if pin["direction"] != other["direction"]:
            lines.append(f"FAIL direction {name}: {other['direction']} in {reference_path}, "
                         f"{pin['direction']} in the DEF")
        if len(pin["shapes"]) != len(other["shapes"]):
            lines.append(f"FAIL shapes {name}: {len(other['shapes'])} in {reference_path}, "
                         f"{len(pin['shapes'])} in the DEF")
            continue
        edges = []
        for (other_layer, other_box, _), (layer, box, _) in zip(other["shapes"], pin["shapes"]):
            if other_layer != layer:
                lines.append(f"FAIL layer {name}: {other_layer} in {reference_path}, {layer} in the DEF")
            other_size = (other_box[2] - other_box[0], other_box[3] - other_box[1])
            size = (box[2] - box[0], box[3] - box[1])
            if other_size != size:
                lines.append(f"FAIL size {name}: {um_box(other_size)} in {reference_path}, "
                             f"{um_box(size)} in the DEF")
            other_edge, edge = edge_of(reference_die, other_box), edge_of(layout.die, box)
            if other_edge != edge:
                lines.append(f"FAIL edge {name}: {other_edge or 'no edge'} in {reference_path}, "
                             f"{edge or 'no edge'} in the DEF")
            edges.append(edge if other_edge == edge else None)
        if edges and edges[0] is not None:
            places[name] = (edges[0], along(edges[0], pin["shapes"][0][1]), along(edges[0], other["shapes"][0][1]))

    # order along each edge, pair by pair
    for edge in ("west", "east", "south", "north"):
        members = sorted((name for name, place in places.items() if place[0] == edge),
                         key=lambda name: (places[name][1], natural(name)))
        faults = []
        for index, first in enumerate(members):
            for second in members[index + 1:]:
                _, here_first, there_first = places[first]
                _, here_second, there_second = places[second]
                if there_first != there_second and sign(here_second - here_first) != sign(there_second - there_first):
                    faults.append((first, second))
        if faults:
            first, second = faults[0]
            axis = "y" if edge in ("west", "east") else "x"
            involved = {name for pair in faults for name in pair}
            lines.append(
                f"FAIL order {edge}: {len(involved)} of {len(members)} pins out of the order of "
                f"{reference_path}, such as {first} and {second} at {axis} "
                f"{places[first][1] / 2:.3f} and {places[second][1] / 2:.3f} um in the DEF, "
                f"{places[first][2] / 2:.3f} and {places[second][2] / 2:.3f} um in {reference_path}")
    summary = (f"pin_table: {len(names)} signal pins of the DEF against {len(reference)} of "
               f"{reference_path}" + (f" and {len(set(added) & names)} added" if added else "") + ", " + (f"{len(lines)} failed" if lines else
                                        "names, directions, layers, sizes, edges and order equal"))
    return lines, summary


def edge_of(die, box):
    x0, y0, x1, y1 = die[0], die[1], die[-2], die[-1]
    if box[0] <= x0:
        return "west"
    if box[2] >= x1:
        return "east"
    if box[1] <= y0:
        return "south"
    if box[3] >= y1:
        return "north"
    return None


def spoil(layout, out_path, swap=False):
    """A bad copy of the DEF: one signal pin a track along its edge, one on another layer and one
    left out; with swap, also two neighbours on one edge in each other's places."""
    if layout.problems or layout.die is None or len(layout.die) != 4:
        sys.exit("pin_table: the DEF must read cleanly, with a rectangular die, to spoil it")
    candidates = [layout.pins[name] for name in sorted(layout.pins, key=natural)
                  if layout.pins[name]["use"] not in SUPPLY_USES and len(layout.pins[name]["ports"]) == 1
                  and len(layout.pins[name]["shapes"]) == 1]
    edits = []

    def edge_line(edge):
        members = [pin for pin in candidates if edge_of(layout.die, pin["shapes"][0][1]) == edge]
        return sorted(members, key=lambda pin: (along(edge, pin["shapes"][0][1]), natural(pin["name"])))

    def between_neighbours(pin, edge, box):
        """Whether a pin moved to box keeps its place in the order along its edge."""
        line = edge_line(edge)
        index = line.index(pin)
        centre = along(edge, box)
        return all(along(edge, other["shapes"][0][1]) < centre for other in line[:index]) \
            and all(along(edge, other["shapes"][0][1]) > centre for other in line[index + 1:])

    # one track along the edge
    moved = None
    for pin in candidates:
        layer, box, _ = pin["shapes"][0]
        edge = edge_of(layout.die, box)
        axis = "Y" if edge in ("west", "east") else "X"
        step = layout.tracks.get((axis, layer))
        if edge is None or step is None:
            continue
        x, y, _ = pin["ports"][0]["place"]
        token = y if axis == "Y" else x
        target = int(token[0]) + step
        shifted = [v + (layout.um(step) if (i % 2 == 1) == (axis == "Y") else 0) for i, v in enumerate(box)]
        if shifted[2 if axis == "X" else 3] > layout.die[2 if axis == "X" else 3]:
            target = int(token[0]) - step
            shifted = [v - (layout.um(step) if (i % 2 == 1) == (axis == "Y") else 0) for i, v in enumerate(box)]
        # With the swap, the move keeps the order, so that only the swap breaks it.
        if swap and not between_neighbours(pin, edge, shifted):
            continue
        edits.append((token[1], token[2], str(target)))
        moved = pin
        break

    # another layer used on the same edge
    relayered = None
    for pin in candidates:
        if pin is moved:
            continue
        layer, box, layer_token = pin["shapes"][0]
        edge = edge_of(layout.die, box)
        others = sorted({other["shapes"][0][0] for other in candidates
                         if edge_of(layout.die, other["shapes"][0][1]) == edge} - {layer})
        if edge is None or not others:
            continue
        edits.append((layer_token[1], layer_token[2], others[0]))
        relayered = pin
        break

    # one pin left out
    removed = next((pin for pin in candidates if pin is not moved and pin is not relayered), None)
    if moved is None or relayered is None or removed is None:
        sys.exit("pin_table: found no pins to spoil")
    # two neighbours of the same layer and shape swapped
    swapped = None
    if swap:
        spoiled = {moved["name"], relayered["name"], removed["name"]}
        for edge in ("south", "west", "east", "north"):
            line = edge_line(edge)
            for first, second in zip(line, line[1:]):
                shape = [(rect[0][0], [v[0] for point in rect[1:] for v in point]) + (port["place"][2][0],)
                         for port in (first["ports"][0], second["ports"][0]) for rect in port["rects"]]
                if first["name"] in spoiled or second["name"] in spoiled or shape[0] != shape[1]:
                    continue
                for one, other in ((first, second), (second, first)):
                    x, y, _ = one["ports"][0]["place"]
                    other_x, other_y, _ = other["ports"][0]["place"]
                    edits.append((x[1], x[2], other_x[0]))
                    edits.append((y[1], y[2], other_y[0]))
                swapped = (first, second)
                break
            if swapped:
                break
        if swapped is None:
            sys.exit("pin_table: found no neighbours to swap")

    start, end = layout.entries[removed["name"]]
    line_start = layout.text.rfind("\n", 0, start) + 1
    line_end = layout.text.find("\n", end)
    edits.append((line_start, line_end + 1 if line_end >= 0 else end, ""))
    edits.append((*layout.count_span, str(len(layout.entries) - 1)))

    text = layout.text
    for begin, finish, replacement in sorted(edits, reverse=True):
        text = text[:begin] + replacement + text[finish:]
    Path(out_path).write_text(text)
    print(f"pin_table: moved {moved['name']}, changed the layer of {relayered['name']}, "
          f"left out {removed['name']}"
          + (f", swapped {swapped[0]['name']} and {swapped[1]['name']}" if swapped else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", metavar="DEF", required=True, help="DEF of the layout")
    action = parser.add_mutually_exclusive_group()
    action.add_argument("--write", metavar="TABLE", help="write the pin table of this DEF")
    action.add_argument("--check", metavar="TABLE", help="compare the DEF with this pin table")
    action.add_argument("--spoil", metavar="OUT", help="write a spoiled copy of the DEF")
    parser.add_argument("--signals", action="store_true",
                        help="with --check, leave supply pins out on both sides")
    parser.add_argument("--order-of", metavar="TABLE",
                        help="compare the DEF's signal pins with this table's, edge and order along it")
    parser.add_argument("--swap", action="store_true", help="with --spoil, also swap two neighbouring pins")
    parser.add_argument("--source", default="the release 1.2 layout",
                        help="with --write, the layout named in the table's first line")
    parser.add_argument("--added", action="append", default=[], metavar="PIN",
                        help="with --order-of, a pin of the level that the table lacks")
    parser.add_argument("--report", help="with --check or --order-of, also write the result here")
    arguments = parser.parse_args()
    if not (arguments.write or arguments.check or arguments.spoil or arguments.order_of):
        parser.error("one of --write, --check, --spoil or --order-of is required")
    if (arguments.write or arguments.spoil) and arguments.order_of:
        parser.error("--order-of goes with --check or alone")
    if arguments.signals and not arguments.check:
        parser.error("--signals goes with --check")
    if arguments.swap and not arguments.spoil:
        parser.error("--swap goes with --spoil")
    layout = Layout(arguments.design)

    if arguments.write:
        if layout.problems or layout.die is None:
            sys.exit("\n".join(f"FAIL {kind} {problem}" for kind, problem in layout.problems)
                     + "\npin_table: no table written")
        write_table(layout, arguments.write, arguments.source)
        shapes = sum(len(pin["shapes"]) for pin in layout.pins.values())
        print(f"pin_table: {len(layout.pins)} pins, {shapes} shapes, written to {arguments.write}")
        return 0

    if arguments.spoil:
        spoil(layout, arguments.spoil, arguments.swap)
        return 0

    lines, summaries = [], []
    if arguments.check:
        found, summary = check(layout, arguments.check, arguments.signals)
        lines += found
        summaries.append(summary)
    else:
        lines += [f"FAIL {kind} {problem}" for kind, problem in layout.problems]
    if arguments.order_of:
        found, summary = check_order(layout, arguments.order_of, set(arguments.added))
        lines += found
        summaries.append(summary)
    output = "\n".join(lines + summaries) + "\n"
    print(output, end="")
    if arguments.report:
        Path(arguments.report).write_text(output)
    return 1 if lines else 0


if __name__ == "__main__":
    sys.exit(main())
