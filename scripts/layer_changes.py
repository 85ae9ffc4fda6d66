#!/usr/bin/env python3
"""Layer by layer, what a layout's DEF changes against an earlier DEF of the same block: wires and
vias of the signal nets, fill, and the sections that hold cells, pins and the power grid."""
import argparse
import re
import sys
from collections import Counter

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS", "VIAS")


def sections(path):
    text = open(path).read()
    found = {}
    for name in SECTIONS:
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
        if not match:
            sys.exit(f"layer_changes: no {name} section in {path}")
        found[name] = match.group(1)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit(f"layer_changes: no units in {path}")
    return found, int(units.group(1))


def tech_layers(lef_paths):
    """Routing and cut layers of the technology LEF, bottom up."""
    layers = []
    name = None
    for path in lef_paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2 and name is None:
                name = words[1]
            elif name and words[:1] == ["TYPE"] and words[1] in ("ROUTING", "CUT"):
                layers.append(name)
            elif name and words[:2] == ["END", name]:
                name = None
    return layers


def via_layers(lef_paths, vias_section):
    """Bottom, cut and top layer of every via, from the technology LEF and the DEF's own vias."""
    layers = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "VIA":
                name = words[1]
                layers[name] = []
            elif name and words[:1] == ["LAYER"]:
                layers[name].append(words[1])
            elif name and words[:2] == ["END", name]:
                name = None
    for match in re.finditer(r"-\s+(\S+)\s.*?\+ LAYERS (\S+) (\S+) (\S+)", vias_section):
        layers[match.group(1)] = list(match.group(2, 3, 4))
    return layers


def route_shapes(section, vias):
    """Every wire segment, patch and via of the routed nets, with its layer."""
    shapes = Counter()
    for statement in section.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] != "-":
            if tokens:
                sys.exit(f"layer_changes: unread statement {' '.join(tokens[:8])}")
            continue
        net = tokens[1]
        layer = None
        width = None
        point = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                index += 2
                width = None
                point = None
                if index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                    width = tokens[index]
                    index += 1
                continue
            if layer is None:
                index += 1
                continue
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if point is None:
                    new = [int(values[0]), int(values[1])]
                else:
                    new = [point[0] if values[0] == "*" else int(values[0]),
                           point[1] if values[1] == "*" else int(values[1])]
                if point is not None:
                    ends = tuple(sorted([tuple(point), tuple(new)]))
                    shapes[("wire", layer, width, ends, net)] += 1
                point = new
                index = close + 1
                continue
            if token == "RECT":
                close = tokens.index(")", index)
                offsets = tuple(int(value) for value in tokens[index + 2:close])
                shapes[("patch", layer, None, (tuple(point), offsets), net)] += 1
                index = close + 1
                continue
            if token in vias:
                bottom, cut, top = vias[token]
                shapes[("via", cut, token, tuple(point), net)] += 1
                shapes[("enclosure", bottom, token, tuple(point), net)] += 1
                shapes[("enclosure", top, token, tuple(point), net)] += 1
                layer = top if layer == bottom else bottom
                index += 1
                continue
            if token == "TAPER":
                width = None
                index += 1
                continue
            if token == "+":
                layer = None
                index += 1
                continue
            sys.exit(f"layer_changes: unread token {token} in net {net}")
    return shapes


def fill_shapes(section):
    shapes = Counter()
    for match in re.finditer(r"-\s+LAYER\s+(\S+)((?:\s+(?:RECT|POLYGON)[^;]*?)+);", section):
        for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                match.group(2)):
            shapes[(match.group(1), tuple(int(value) for value in rect.groups()))] += 1
    if section.strip() and not shapes:
        sys.exit("layer_changes: no fill shapes read from a FILLS section that has text")
    return shapes


def length(ends, units):
    (x0, y0), (x1, y1) = ends
    return (abs(x1 - x0) + abs(y1 - y0)) / units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the earlier layout")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF with the vias")
    parser.add_argument("--touched", help="nets that the ECO took the wires of, one a line")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    start, units = sections(arguments.start)
    final, final_units = sections(arguments.final)
    if units != final_units:
        sys.exit("layer_changes: the two DEFs have different units")
    vias = via_layers(arguments.lef, start["VIAS"] + final["VIAS"])

    start_routes = route_shapes(start["NETS"], vias)
    final_routes = route_shapes(final["NETS"], vias)
    added_routes = final_routes - start_routes
    removed_routes = start_routes - final_routes
    start_fill = fill_shapes(start["FILLS"])
    final_fill = fill_shapes(final["FILLS"])
    added_fill = final_fill - start_fill
    removed_fill = start_fill - final_fill

    layers = tech_layers(arguments.lef)
    unknown = ({key[1] for key in start_routes | final_routes} | {key[0] for key in start_fill | final_fill}) \
        - set(layers)
    if unknown:
        sys.exit(f"layer_changes: layers {sorted(unknown)} are not in the technology LEF")
    rows = []
    for layer in layers:
        row = {"layer": layer, "wire_added": 0.0, "wire_removed": 0.0, "vias_added": 0, "vias_removed": 0,
               "patches": 0, "fill_added": 0, "fill_removed": 0}
        # a via's enclosures are metal of the layers below and above its cut
        for key, count in added_routes.items():
            if key[1] != layer:
                continue
            if key[0] == "wire":
                row["wire_added"] += count * length(key[3], units)
            elif key[0] in ("via", "enclosure"):
                row["vias_added"] += count
            else:
                row["patches"] += count
        for key, count in removed_routes.items():
            if key[1] != layer:
                continue
            if key[0] == "wire":
                row["wire_removed"] += count * length(key[3], units)
            elif key[0] in ("via", "enclosure"):
                row["vias_removed"] += count
            else:
                row["patches"] += count
        row["fill_added"] = sum(count for key, count in added_fill.items() if key[0] == layer)
        row["fill_removed"] = sum(count for key, count in removed_fill.items() if key[0] == layer)
        row["changed"] = any(row[name] for name in row if name not in ("layer",))
        rows.append(row)

    nets = sorted({key[4] for key in added_routes | removed_routes})
    start_nets = {key[4] for key in start_routes}
    touched = set(open(arguments.touched).read().split()) if arguments.touched else set()
    new_nets = [net for net in nets if net not in start_nets]
    moved = [net for net in nets if net in start_nets and net not in touched]
    unchanged_sections = [name for name in ("COMPONENTS", "PINS", "SPECIALNETS") if start[name] == final[name]]
    changed_sections = [name for name in ("COMPONENTS", "PINS", "SPECIALNETS") if start[name] != final[name]]

    with open(arguments.report, "w") as out:
        out.write(f"Layer changes of {arguments.final} against {arguments.start}\n\n")
        out.write(f"{'layer':<10} {'wire added':>11} {'removed':>9} {'vias added':>11} {'removed':>8} "
                  f"{'patches':>8} {'fill added':>11} {'removed':>8}  changed\n")
        out.write(f"{'':<10} {'(um)':>11} {'(um)':>9}\n")
        out.write("On a metal layer the vias are those whose enclosures lie on it, from the cuts below and above.\n")
        for row in rows:
            out.write(f"{row['layer']:<10} {row['wire_added']:>11.1f} {row['wire_removed']:>9.1f} "
                      f"{row['vias_added']:>11d} {row['vias_removed']:>8d} {row['patches']:>8d} "
                      f"{row['fill_added']:>11d} {row['fill_removed']:>8d}  "
                      f"{'yes' if row['changed'] else 'no'}\n")
        out.write("\n")
        out.write("layers changed: " + " ".join(row["layer"] for row in rows if row["changed"]) + "\n")
        out.write("layers unchanged: " + " ".join(row["layer"] for row in rows if not row["changed"]) + "\n")
        out.write(f"nets with other wires or vias: {len(nets)}\n")
        if arguments.touched:
            out.write(f"  new nets: {len(new_nets)}\n")
            out.write(f"  nets the ECO rerouted: {len(nets) - len(new_nets) - len(moved)}\n")
            out.write(f"  other nets, moved by the router: {len(moved)}"
                      + (f" ({' '.join(moved)})" if moved else "") + "\n")
        out.write("sections equal: " + (" ".join(unchanged_sections) or "none") + "\n")
        out.write("sections changed: " + (" ".join(changed_sections) or "none") + "\n")
        out.write("\nNets with other wires or vias\n")
        for net in nets:
            out.write(f"  {net}\n")


if __name__ == "__main__":
    main()
