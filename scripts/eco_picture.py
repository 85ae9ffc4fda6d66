"""Picture of an ECO layout: cells that the base lacks (or, with --used, the spare cells in use) in
red, other spare cells in blue, base cells in grey and macros dark, drawn from the two DEF files
and the cells' LEF sizes. With --used the wires that the ECO added are drawn too."""
import argparse
import re
import subprocess
import tempfile
from pathlib import Path

import layer_changes

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                       re.M)


def sizes(lef_paths):
    cells = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                cells[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return cells


def components(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    placed = {}
    for name, master, x, y, orient in COMPONENT.findall(section):
        placed[name] = (master, int(x) / units, int(y) / units, orient)
    return die, placed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--region", choices=("patch", "die"), default="patch")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--used", help="list of the spare cells in use, name first on each line")
    parser.add_argument("--tech", help="technology LEF with the vias, for the wires of --used")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = sizes(arguments.lef)
    die, placed = components(arguments.def_path)
    _, base = components(arguments.base)
    wires = []
    if arguments.used:
        new = {line.split()[0] for line in Path(arguments.used).read_text().splitlines() if line.strip()}
        if not new or not new <= set(placed):
            raise SystemExit("eco_picture: the spare cells in use are not all in the layout")
        final_sections, units = layer_changes.sections(arguments.def_path)
        base_sections, _ = layer_changes.sections(arguments.base)
        vias = layer_changes.via_layers([arguments.tech], final_sections["VIAS"] + base_sections["VIAS"])
        added = (layer_changes.route_shapes(final_sections["NETS"], vias)
                 - layer_changes.route_shapes(base_sections["NETS"], vias))
        base_nets = {key[4] for key in layer_changes.route_shapes(base_sections["NETS"], vias)}
        wires = [([(x / units, y / units) for x, y in key[3]], key[4] not in base_nets)
                 for key in added if key[0] == "wire"]
    else:
        new = {name for name in placed if name not in base and not name.startswith("spare_")
               and not name.startswith("ECO_FILL_")}
    if not new:
        raise SystemExit("eco_picture: the layout has no cell that the base lacks")

    # The patch region leaves out the tenth of new cells farthest out on each side, which are
    # single buffers near far registers. With --used it holds every used spare and new wire.
    if arguments.region == "patch" and arguments.used:
        xs = [placed[name][1] for name in new] + [x for wire, _ in wires for x, _ in wire]
        ys = [placed[name][2] for name in new] + [y for wire, _ in wires for _, y in wire]
        margin = 20.0
        x0, x1 = min(xs) - margin, max(xs) + margin
        y0, y1 = min(ys) - margin, max(ys) + margin
    elif arguments.region == "patch":
        xs = sorted(placed[name][1] for name in new)
        ys = sorted(placed[name][2] for name in new)
        cut = len(xs) // 10
        margin = 20.0
        x0, x1 = xs[cut] - margin, xs[-1 - cut] + margin
        y0, y1 = ys[cut] - margin, ys[-1 - cut] + margin
    else:
        x0, y0, x1, y1 = die
    scale = arguments.width / (x1 - x0)
    height = int((y1 - y0) * scale)

    def rectangle(x, y, width, height_um, colour):
        left = (x - x0) * scale
        top = (y1 - y - height_um) * scale
        return f"fill {colour} rectangle {left:.2f},{top:.2f} {left + width * scale:.2f},{top + height_um * scale:.2f}"

    lines = [f"viewbox 0 0 {arguments.width} {height}", "fill white",
             f"rectangle 0,0 {arguments.width},{height}", "stroke none"]
    layers = {"macro": [], "base": [], "spare": [], "new": []}
    for name, (master, x, y, orient) in placed.items():
        if master not in cells or name.startswith(("FILLER", "ECO_FILL_")) or "fill" in master:
            continue
        width, cell_height = cells[master]
        if orient in ("R90", "R270", "MX90", "MY90"):
            width, cell_height = cell_height, width
        if x + width < x0 or x > x1 or y + cell_height < y0 or y > y1:
            continue
        kind = ("macro" if master.startswith("RM_") else "new" if name in new
                else "spare" if name.startswith("spare_") else "base")
        layers[kind].append((x, y, width, cell_height))
    colours = {"macro": "#606060", "base": "#d0d0d0", "spare": "#1f4fd0", "new": "#e01010"}
    for kind in ("macro", "base", "spare", "new"):
        for box in layers[kind]:
            lines.append(rectangle(*box, colours[kind]))
    # new nets dark red, rerouted nets of the base orange, and a ring round each marked cell
    line_width = max(1.0, 1.2 * scale)
    for ((xa, ya), (xb, yb)), new_net in wires:
        colour = "#b00000" if new_net else "#f08000"
        lines.append(f"stroke {colour} stroke-width {line_width:.2f} fill none line "
                     f"{(xa - x0) * scale:.2f},{(y1 - ya) * scale:.2f} {(xb - x0) * scale:.2f},{(y1 - yb) * scale:.2f}")
    if arguments.used:
        ring = 6.0
        for x, y, width, cell_height in layers["new"]:
            lines.append(f"stroke #e01010 stroke-width {max(1.5, 0.8 * scale):.2f} fill none rectangle "
                         f"{(x - ring - x0) * scale:.2f},{(y1 - y - cell_height - ring) * scale:.2f} "
                         f"{(x + width + ring - x0) * scale:.2f},{(y1 - y + ring) * scale:.2f}")

    with tempfile.NamedTemporaryFile("w", suffix=".mvg", delete=False) as handle:
        handle.write("\n".join(lines) + "\n")
        drawing = handle.name
    subprocess.run(["convert", f"mvg:{drawing}", "-colors", "16", arguments.out], check=True)
    Path(drawing).unlink()
    print(f"eco_picture: {arguments.out}, region {x0:.0f} {y0:.0f} {x1:.0f} {y1:.0f} um, "
          f"{len(layers['new'])} marked cells, {len(layers['spare'])} other spare cells, {len(wires)} new wires")


if __name__ == "__main__":
    main()
