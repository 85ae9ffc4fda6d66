#!/usr/bin/env python3
"""Holds the placed design and the layout settings to the floorplan and scan targets of HSYNC."""
import argparse
import fnmatch
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Outline of each level: die and core (um), starting utilization, the core's tolerance on the
# aspect ratio and the largest die area (um2). The compact core is 1.510 wide over high and the
# hsync64 core 1.510, since their dies, not their cores, are held to 3:2.
LEVELS = {
    "hsync_160": {"die": (1873.44, 1258.74), "core": (1853.28, 1236.06), "utilization": 0.56,
                  "aspect_tolerance": 0.005, "die_area_max": None},
    "hsync_compact": {"die": (1732.80, 1156.68), "core": (1712.64, 1134.00), "utilization": 0.661,
                      "aspect_tolerance": 0.01, "die_area_max": 2004448},
    "hsync64": {"die": (2154.72, 1436.40), "core": (2134.56, 1413.72), "utilization": 0.56,
                "aspect_tolerance": 0.01, "die_area_max": 3150000},
}
LEVEL_ALIASES = {"hsync": "hsync_160"}

# targets of the specification
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.5
DIE_ASPECT_TOLERANCE = 0.01
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
SRAM_COUNT = 7
ORIENT = {0: "N", 1: "N", 2: "N", 3: "N", 4: "FS", 5: "FS", 6: "FS"}
WEST = {0, 2, 4, 5}
CHAINS = 8
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = ["Metal1", "Metal5", "TopMetal1"]
SUPPLY_PIN_LAYERS = ["TopMetal1"]
MANUFACTURING_GRID = 0.005
SPARE = re.compile(r"spare_c\d+_sdfrbp_\d+$")

SETTINGS = [
    "level", "core_sites", "core_rows", "die_area_max", "target_utilization", "aspect_ratio",
    "core_margin_x", "core_margin_y", "channel_north", "channel_south", "street_min", "band_min",
    "pin_edge_clearance", "macro_halo", "scan_chains", "signal_layers", "synchronizer_first_stages",
    "sram_master", "tech_lef", "cell_lef", "sram_lef", "scan_swap",
]


def read_settings(level):
    """The flow's settings as the flow reads them for this level, from flow/level_<level>.tcl."""
    # tclsh reading a script on its input goes on after an error, so the source is caught.
    lines = [f"if {{[catch {{source {{{ROOT / 'flow' / 'settings.tcl'}}}}} message]}} "
             "{puts stderr $message; exit 1}"]
    for name in SETTINGS:
        lines.append(f'puts "{name}=[join [set {name}] " "]"')
    script = "\n".join(lines) + "\n"
    environment = dict(os.environ, HSYNC_LEVEL=level)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: settings of level {level} unread: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = " ".join(value.split())
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        sys.exit(f"check_floorplan: settings lack {', '.join(missing)}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def unescape(name):
    return name.replace("\\", "")


class Def:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [int(v) / self.units for v in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            x, y, count_x, _, step_x, _ = (int(v) for v in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count_x * step_x) / self.units))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            self.components[unescape(name)] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
            }
        self.pins = {}
        for statement in self.section(text, "PINS"):
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, net, rest = match.groups()
            layers = re.findall(r"LAYER\s+(\S+)", rest)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            self.pins[unescape(name)] = {
                "net": unescape(net),
                "layers": layers,
                "use": (re.search(r"\+\s+USE\s+(\S+)", rest) or [None, "SIGNAL"])[1],
                "x": int(place.group(1)) / self.units if place else None,
                "y": int(place.group(2)) / self.units if place else None,
            }
        self.nets = {}
        for statement in self.section(text, "NETS"):
            match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, rest = match.groups()
            connections = [(unescape(inst), pin) for inst, pin in
                           re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])]
            self.nets[unescape(name)] = {
                "connections": connections,
                "layers": set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest)),
            }
        self.special_layers = set()
        for statement in self.section(text, "SPECIALNETS"):
            for layer, width in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)", statement):
                if int(width) > 0:
                    self.special_layers.add(layer)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        if not match:
            return []
        return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip()]


class Checks:
    def __init__(self):
        self.failures = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if not good:
            self.failures += 1


def sram_index(name):
    match = re.search(r"(\d+)\D*$", name)
    return int(match.group(1)) if match else None


def near(a, b, tolerance):
    return abs(a - b) <= tolerance + 1e-6


def on_grid(value, pitch):
    return abs(value / pitch - round(value / pitch)) < 1e-6


def check(design, start, settings, level, checks):
    outline = LEVELS[level]
    sizes = read_lef_sizes([settings["cell_lef"], settings["sram_lef"]])
    sram_master = settings["sram_master"]
    sram_width, sram_height = sizes[sram_master]
    halo = float(settings["macro_halo"])
    row_height = sizes["sg13g2_inv_1"][1]
    site_width = SITE_WIDTH

    # settings against the targets
    checks.item("settings level", settings["level"] == level,
                f"flow settings read for level {settings['level']}, checked as {level}")
    checks.item("settings utilization", float(settings["target_utilization"]) == outline["utilization"],
                f"target_utilization {settings['target_utilization']}, specified {outline['utilization']}")
    checks.item("settings aspect", float(settings["aspect_ratio"]) == ASPECT,
                f"aspect_ratio {settings['aspect_ratio']}, specified {ASPECT}")
    checks.item("settings chains", int(settings["scan_chains"]) == CHAINS,
                f"scan_chains {settings['scan_chains']}, specified {CHAINS}")
    low, _, high = settings["signal_layers"].partition("-")
    checks.item("settings routing layers", low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1],
                f"signal_layers {settings['signal_layers']}, highest allowed {SIGNAL_LAYERS[-1]}")
    checks.item("settings halo", halo > 0, f"macro_halo {halo} um")

    # outline
    die_x0, die_y0, die_x1, die_y1 = design.die
    core = (die_x0 + float(settings["core_margin_x"]), die_y0 + float(settings["core_margin_y"]),
            die_x1 - float(settings["core_margin_x"]), die_y1 - float(settings["core_margin_y"]))
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    aspect = core_width / core_height
    checks.item("outline", abs(aspect - ASPECT) <= outline["aspect_tolerance"] * ASPECT,
                f"core {core_width:.2f} x {core_height:.2f} um, width over height {aspect:.4f}, "
                f"{ASPECT} +/- {outline['aspect_tolerance']:.1%}")

    # the level's outline: die, rows and settings
    level_die, level_core = outline["die"], outline["core"]
    die_size = (die_x1 - die_x0, die_y1 - die_y0)
    checks.item("outline die", all(near(a, b, MANUFACTURING_GRID / 2) for a, b in zip(die_size, level_die)),
                f"die {die_size[0]:.2f} x {die_size[1]:.2f} um, level {level} {level_die[0]:.2f} x {level_die[1]:.2f}")
    die_aspect = die_size[0] / die_size[1]
    checks.item("outline die aspect", abs(die_aspect / ASPECT - 1) <= DIE_ASPECT_TOLERANCE,
                f"die width over height {die_aspect:.4f}, {ASPECT} +/- {DIE_ASPECT_TOLERANCE:.0%}")
    if outline["die_area_max"] is not None:
        die_area = die_size[0] * die_size[1]
        checks.item("outline die area", die_area <= outline["die_area_max"],
                    f"{die_area:.0f} um2, at most {outline['die_area_max']} um2")
    if design.rows:
        row_box = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
                   max(row[2] for row in design.rows), max(row[1] for row in design.rows) + row_height)
        row_size = (row_box[2] - row_box[0], row_box[3] - row_box[1])
        checks.item("outline core",
                    all(near(a, b, MANUFACTURING_GRID / 2) for a, b in zip(row_size, level_core))
                    and all(near(a, b, MANUFACTURING_GRID / 2) for a, b in zip(row_box, core)),
                    f"rows span {row_size[0]:.2f} x {row_size[1]:.2f} um from ({row_box[0]:.2f}, {row_box[1]:.2f}), "
                    f"level core {level_core[0]:.2f} x {level_core[1]:.2f}")
    else:
        checks.item("outline core", False, "no rows in the DEF")
    settings_core = (int(settings["core_sites"]) * SITE_WIDTH, int(settings["core_rows"]) * ROW_HEIGHT)
    settings_area = float(settings["die_area_max"]) if settings["die_area_max"] else None
    checks.item("outline settings",
                all(near(a, b, 1e-6) for a, b in zip(settings_core, level_core))
                and settings_area == outline["die_area_max"],
                f"core_sites {settings['core_sites']}, core_rows {settings['core_rows']}: "
                f"core {settings_core[0]:.2f} x {settings_core[1]:.2f} um, "
                f"die_area_max {settings['die_area_max'] or 'none'}")

    # starting utilization, from the scan-inserted netlist before the tree and repair
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for component in start.components.values():
        if component["master"] not in sizes:
            unknown.add(component["master"])
            continue
        width, height = sizes[component["master"]]
        if component["master"] == sram_master:
            macro_area += width * height
        else:
            cell_area += width * height
    if unknown:
        checks.item("utilization", False, f"no size for {', '.join(sorted(unknown))}")
    else:
        utilization = (cell_area + macro_area) / (core_width * core_height)
        checks.item("utilization", abs(utilization - outline["utilization"]) <= UTILIZATION_TOLERANCE,
                    f"({cell_area:.0f} + {macro_area:.0f}) / {core_width * core_height:.0f} um2 = "
                    f"{utilization:.4f}, specified {outline['utilization']}")

    # SRAMs: count, orientation, rows and edges
    srams = {}
    for name, component in design.components.items():
        if component["master"] == sram_master:
            srams[sram_index(name)] = (name, component)
    checks.item("sram count", sorted(srams) == list(range(SRAM_COUNT)),
                f"indexes {sorted(srams)}")
    boxes = {}
    for index, (name, component) in sorted(srams.items()):
        x, y = component["x"], component["y"]
        boxes[index] = (x, y, x + sram_width, y + sram_height)
        checks.item("orientation", component["orient"] == ORIENT.get(index),
                    f"SRAM {index} {component['orient']}, planned {ORIENT.get(index)}")
        checks.item("macro fixed", component["status"] in ("FIXED", "FIRM"),
                    f"SRAM {index} {component['status']}")
        grid = on_grid(x, MANUFACTURING_GRID) and on_grid(y, MANUFACTURING_GRID)
        sites = on_grid(x - core[0], site_width) and on_grid(y - core[1], row_height)
        checks.item("macro grid", grid and sites,
                    f"SRAM {index} at ({x:.3f}, {y:.3f}), on the site and row grid: {sites}")
        if index in WEST:
            side = near(x, core[0], site_width)
        else:
            side = near(x + sram_width, core[2], site_width)
        checks.item("macro edge", side, f"SRAM {index} {'west' if index in WEST else 'east'}")
    if sorted(boxes) == list(range(SRAM_COUNT)):
        north = all(near(boxes[i][3], core[3], row_height) for i in (0, 1))
        south = all(near(boxes[i][1], core[1], row_height) for i in (5, 6))
        channel_north = boxes[0][1] - boxes[2][3]
        channel_south = boxes[4][1] - boxes[5][3]
        checks.item("row N1", north, f"SRAMs 0 and 1 top at {boxes[0][3]:.2f}, core top {core[3]:.2f}")
        checks.item("row S1", south, f"SRAMs 5 and 6 bottom at {boxes[5][1]:.2f}, core bottom {core[1]:.2f}")
        checks.item("row N2", all(near(boxes[i][1], boxes[2][1], 0) for i in (2, 3))
                    and near(channel_north, float(settings["channel_north"]), 2 * row_height),
                    f"channel CN {channel_north:.2f} um")
        checks.item("row S2", near(channel_south, float(settings["channel_south"]), 2 * row_height),
                    f"channel CS {channel_south:.2f} um")
        streets = [boxes[1][0] - boxes[0][2], boxes[3][0] - boxes[2][2], boxes[6][0] - boxes[5][2]]
        street_min = float(settings["street_min"])
        checks.item("streets", min(streets) >= street_min and max(streets) - min(streets) < site_width,
                    "streets " + ", ".join(f"{street:.2f}" for street in streets) + f" um, at least {street_min}")
        band = boxes[2][1] - boxes[4][3]
        band_min = float(settings["band_min"])
        checks.item("main band", band >= band_min, f"{band:.2f} um between SRAMs 4 and 2, at least {band_min}")

        # halos: no cell within them
        inside = []
        for name, component in design.components.items():
            master = component["master"]
            if master == sram_master or component["x"] is None or master not in sizes:
                continue
            width, height = sizes[master]
            cx0, cy0 = component["x"], component["y"]
            cx1, cy1 = cx0 + width, cy0 + height
            for box in boxes.values():
                if cx0 < box[2] + halo - 1e-6 and box[0] - halo + 1e-6 < cx1 \
                        and cy0 < box[3] + halo - 1e-6 and box[1] - halo + 1e-6 < cy1:
                    inside.append(name)
                    break
        checks.item("halos", not inside,
                    f"{len(inside)} cells within {halo} um of an SRAM" + (f", such as {inside[0]}" if inside else ""))

        # pin sides, clear of the SRAM corners
        clear = float(settings["pin_edge_clearance"])
        west = ("west", boxes[4][3] + clear, boxes[2][1] - clear)
        east = ("east", boxes[6][3] + clear, boxes[3][1] - clear)
        north = ("north", boxes[0][2] + clear, boxes[1][0] - clear)
        south = ("south", boxes[5][2] + clear, boxes[6][0] - clear)
        regions = {"s_axis_": west, "m_axis_": east, "clk": north, "rst_n": north,
                   "bist_": south, "scan_": south, "test_mode": south}
        wrong = []
        layers = []
        for name, pin in design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                if any(layer not in SUPPLY_PIN_LAYERS for layer in pin["layers"]):
                    layers.append(f"{name} on {' '.join(pin['layers'])}")
                continue
            if any(layer not in PIN_LAYERS for layer in pin["layers"]):
                layers.append(f"{name} on {' '.join(pin['layers'])}")
            key = next((prefix for prefix in regions
                        if name == prefix or (prefix.endswith("_") and name.startswith(prefix))), None)
            if key is None:
                wrong.append(f"{name} has no planned edge")
                continue
            edge, low, high = regions[key]
            x, y = pin["x"], pin["y"]
            if x is None:
                wrong.append(f"{name} unplaced")
                continue
            at = {"west": near(x, die_x0, 1.0), "east": near(x, die_x1, 1.0),
                  "south": near(y, die_y0, 1.0), "north": near(y, die_y1, 1.0)}[edge]
            along = y if edge in ("west", "east") else x
            if not at or not (low <= along <= high):
                wrong.append(f"{name} at ({x:.2f}, {y:.2f}), planned {edge} between {low:.2f} and {high:.2f}")
        checks.item("pin side", not wrong,
                    f"{len(design.pins)} pins" + (f"; {len(wrong)} off their edge, such as {wrong[0]}" if wrong else ""))
        checks.item("pin layers", not layers,
                    "signal pins on Metal2 to Metal5, supply pins on TopMetal1"
                    + (f"; {layers[0]}" if layers else ""))

    # layers of the grid and of any wiring
    grid_layers = {layer for layer in design.special_layers if not re.match(r"(via|Via|TopVia)", layer)}
    checks.item("grid layers", grid_layers <= set(GRID_LAYERS),
                f"supply wiring on {', '.join(sorted(grid_layers))}")
    routed = set()
    for net in design.nets.values():
        routed |= {layer for layer in net["layers"] if layer.startswith(("Metal", "TopMetal"))}
    checks.item("signal layers", routed <= set(SIGNAL_LAYERS),
                f"signal wiring on {', '.join(sorted(routed)) or 'no layer yet'}")
    top_metal = "TopMetal2" in design.special_layers | routed or any(
        "TopMetal2" in pin["layers"] for pin in design.pins.values())
    checks.item("TopMetal2", not top_metal, "nothing on TopMetal2")

    check_scan(design, settings, checks)


def check_scan(design, settings, checks):
    scan_masters = set(settings["scan_swap"].split()[1::2])
    plain_masters = set(settings["scan_swap"].split()[0::2])
    # spare flops stand on no chain by design, with their clock and scan inputs tied
    spares = {name for name, component in design.components.items()
              if component["master"] in scan_masters and SPARE.match(name)}
    flops = {name for name, component in design.components.items()
             if component["master"] in scan_masters and name not in spares}
    plain = [name for name, component in design.components.items() if component["master"] in plain_masters]
    checks.item("scan flops", not plain and flops,
                f"{len(flops)} scan flops and {len(spares)} spare flops apart, {len(plain)} flops without scan"
                + (f", such as {plain[0]}" if plain else ""))

    loads = {}
    pins_of = {}
    for net_name, net in design.nets.items():
        for inst, pin in net["connections"]:
            pins_of[(inst, pin)] = net_name
            loads.setdefault(net_name, []).append((inst, pin))

    def stage(inst):
        """1 for a buffer, -1 for an inverter, 0 for other cells."""
        master = design.components.get(inst, {}).get("master", "")
        if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            return 1
        if master.startswith("sg13g2_inv_"):
            return -1
        return 0

    def reached(net_name, pin_name, cells):
        """Pins of the given cells, and ports, that a net reaches through buffers and inverters,
        each with the polarity at which it arrives."""
        found, ports = [], []
        pending = [(net_name, 1)]
        seen = set()
        while pending:
            net, polarity = pending.pop()
            if (net, polarity) in seen:
                continue
            seen.add((net, polarity))
            for inst, pin in loads.get(net, []):
                if inst == "PIN":
                    ports.append((pin, polarity))
                elif inst in cells and pin == pin_name:
                    found.append((inst, polarity))
                elif stage(inst) and pin == "A" and pins_of.get((inst, "Y" if stage(inst) < 0 else "X")):
                    output = pins_of[(inst, "Y" if stage(inst) < 0 else "X")]
                    pending.append((output, polarity * stage(inst)))
        return found, ports

    def followers(net_name):
        found, ports = reached(net_name, "SCD", flops)
        inverted = [inst for inst, polarity in found if polarity < 0]
        return [inst for inst, _ in found], [port for port, polarity in ports if polarity > 0], inverted

    first_stages = settings["synchronizer_first_stages"].split()
    lengths = []
    visited = set()
    faults = []
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        if port not in design.pins:
            faults.append(f"no port {port}")
            continue
        found, _, inverted = followers(design.pins[port]["net"])
        length = 0
        last = None
        while len(found) == 1 and found[0] not in visited:
            if inverted:
                faults.append(f"chain {chain} inverts ahead of {found[0]}")
            last = found[0]
            visited.add(last)
            length += 1
            output = pins_of.get((last, "Q"))
            found, ports, inverted = followers(output) if output else ([], [], [])
        if len(found) > 1:
            faults.append(f"chain {chain} forks after {last}")
        if last is None or f"scan_out[{chain}]" not in ports:
            faults.append(f"chain {chain} does not end on scan_out[{chain}]")
        if last and any(fnmatch.fnmatchcase(last, pattern) for pattern in first_stages):
            faults.append(f"chain {chain} ends on the synchronizer stage {last}")
        lengths.append(length)
    missing = len(flops - visited)
    checks.item("chains", not faults and missing == 0 and len(lengths) == CHAINS,
                f"{len(lengths)} chains, {len(visited)} of {len(flops)} flops"
                + (f"; {faults[0]}" if faults else ""))
    if lengths:
        checks.item("chain balance", max(lengths) - min(lengths) <= 1,
                    f"lengths {min(lengths)} to {max(lengths)}")

    enabled, _ = reached(design.pins.get("scan_en", {}).get("net"), "SCE", flops)
    inverted = [inst for inst, polarity in enabled if polarity < 0]
    enabled = {inst for inst, polarity in enabled if polarity > 0}
    checks.item("scan enable", enabled == flops and not inverted,
                f"scan_en reaches {len(enabled)} of {len(flops)} scan flops"
                + (f", and {len(inverted)} inverted" if inverted else ""))


def spoil(design_path, out_path, level):
    """A bad copy: SRAM 3 turned to R180, s_axis_tvalid moved to the east edge, and the die one
    site wider."""
    settings = read_settings(level)
    design = Def(design_path)
    name = next(name for name, component in design.components.items()
                if component["master"] == settings["sram_master"] and sram_index(name) == 3)
    text = Path(design_path).read_text()
    escaped = re.escape(name.replace("[", "\\[").replace("]", "\\]"))
    text, turned = re.subn(rf"(-\s+{escaped}\s+\S+\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)N\b",
                           r"\1S", text)
    text, moved = re.subn(r"(-\s+s_axis_tvalid\s+\+\s+NET.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)-?\d+(\s+-?\d+\s*\)\s+)\S+",
                          rf"\g<1>{round(design.die[2] * design.units)}\g<2>W", text, flags=re.S)
    site = round(SITE_WIDTH * design.units)
    text, widened = re.subn(r"^(DIEAREA\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*)(-?\d+)",
                            lambda match: f"{match.group(1)}{int(match.group(2)) + site}", text, count=1, flags=re.M)
    if not (turned and moved and widened):
        sys.exit("check_floorplan: could not spoil the placement")
    Path(out_path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True, help="placed DEF")
    parser.add_argument("--start-def", required=True, help="DEF of the scan-inserted netlist before placement")
    parser.add_argument("--spoil", help="write a bad copy of the placed DEF here and stop")
    parser.add_argument("--level", default="hsync_compact", choices=sorted(LEVELS) + sorted(LEVEL_ALIASES),
                        help="level whose outline the layout must have")
    arguments = parser.parse_args()
    level = LEVEL_ALIASES.get(arguments.level, arguments.level)
    if arguments.spoil:
        spoil(arguments.design, arguments.spoil, level)
        return 0
    settings = read_settings(level)
    checks = Checks()
    check(Def(arguments.design), Def(arguments.start_def), settings, level, checks)
    print(f"check_floorplan: {checks.failures} failed" if checks.failures else "check_floorplan: all passed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
