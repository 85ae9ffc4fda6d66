#!/usr/bin/env python3
"""Floorplan targets and history-file figures of HSYNC that sign-off does not measure."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import LEVEL_ALIASES, LEVELS  # noqa: E402
from netlist import Netlist, read_lef  # noqa: E402

# targets of the floorplan
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
# The floorplan report rounds to three places, and its sizes to two.
AGREEMENT = 0.0015
SIZE_AGREEMENT = 0.005

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)|RM_")
HISTORY = "u_history."


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        name, _, value = line.partition(" ")
        figures[name] = value
    return figures


def start_area(def_path, cells):
    """Standard-cell and macro area of the scan-inserted netlist, by its DEF components."""
    text = Path(def_path).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"targets: no COMPONENTS in {def_path}")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        sys.exit(f"targets: {def_path} lists {section.group(1)} components, {len(masters)} read")
    unknown = sorted({master for master in masters if master not in cells})
    if unknown:
        sys.exit(f"targets: no LEF size for {', '.join(unknown)}")
    macro = sum(cells[master]["area"] for master in masters if master.startswith("RM_"))
    standard = sum(cells[master]["area"] for master in masters if not master.startswith("RM_"))
    return standard, macro, sum(not master.startswith("RM_") for master in masters)


def history_logic(netlist, cells):
    """Combinational cells that serve the history file alone. The netlist is flat and only the
    registers and clock gates keep their unit names, so a cell is counted when every register
    behind it is the history file's (read side) or every register ahead of it is (write side).
    Ties count on neither side, ports and other units' registers count against. After the clock
    tree, the buffers behind the history file's clock gates count on the read side."""
    drivers = {}
    loads = {}
    for inst in netlist.instances.values():
        pins = cells.get(inst.master, {}).get("pins")
        if pins is None:
            sys.exit(f"targets: no LEF pins for {inst.master}")
        for pin, nets in inst.pins.items():
            for net in nets:
                if pins.get(pin) == "OUTPUT":
                    drivers[net] = inst
                else:
                    loads.setdefault(net, []).append(inst)

    def owner(inst):
        return "history" if inst.name.startswith(HISTORY) else "other"

    def is_tie(inst):
        return inst.master.startswith("sg13g2_tie")

    def outputs(inst):
        pins = cells[inst.master]["pins"]
        return [net for pin, nets in inst.pins.items() if pins.get(pin) == "OUTPUT" for net in nets]

    def inputs(inst):
        pins = cells[inst.master]["pins"]
        return [net for pin, nets in inst.pins.items() if pins.get(pin) != "OUTPUT" for net in nets]

    combinational = [inst for inst in netlist.instances.values()
                     if not SEQUENTIAL.match(inst.master) and not is_tie(inst)]

    # owners of the registers behind and ahead of each cell, by memoized walks
    def walk(start, step, boundary):
        memo = {}
        open_names = set()
        for root in start:
            if root.name in memo:
                continue
            stack = [(root, False)]
            while stack:
                inst, expanded = stack.pop()
                if inst.name in memo:
                    continue
                neighbours = step(inst)
                if not expanded:
                    if inst.name in open_names:
                        continue
                    open_names.add(inst.name)
                    stack.append((inst, True))
                    for other in neighbours:
                        if other is not None and other.name not in memo \
                                and other.name not in open_names and boundary(other) is None:
                            stack.append((other, False))
                    continue
                found = set()
                for other in neighbours:
                    if other is None:
                        found.add("other")
                    elif boundary(other) is not None:
                        found |= boundary(other)
                    else:
                        found |= memo.get(other.name, set())
                memo[inst.name] = found
        return memo

    def boundary(inst):
        if is_tie(inst):
            return set()
        if SEQUENTIAL.match(inst.master):
            return {owner(inst)}
        return None

    def behind(inst):
        found = []
        for net in inputs(inst):
            if net in drivers:
                found.append(drivers[net])
            elif net in netlist.ports or not net:
                found.append(None)
        return found

    def ahead(inst):
        found = []
        for net in outputs(inst):
            found.extend(loads.get(net, []))
            if netlist.ports.get(net) == "output":
                found.append(None)
        return found

    sources = walk(combinational, behind, boundary)
    sinks = walk(combinational, ahead, boundary)
    read_side = [inst for inst in combinational if sources[inst.name] == {"history"}]
    write_side = [inst for inst in combinational
                  if sinks[inst.name] == {"history"} and sources[inst.name] != {"history"}]
    area = sum(cells[inst.master]["area"] for inst in read_side + write_side)
    return len(read_side) + len(write_side), area, len(read_side), len(write_side)


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def figure(self, name, value, judged=None):
        verdict = "" if judged is None else ("  PASS" if judged else "  FAIL")
        self.failures += judged is False
        self.lines.append(f"{name:<52} {value}{verdict}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", required=True, help="figures of the database, from targets.tcl")
    parser.add_argument("--start-def", required=True, help="DEF of the scan-inserted netlist")
    parser.add_argument("--floorplan", required=True, help="the floorplan stage's report")
    parser.add_argument("--netlist", required=True, help="netlist of the database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", default="hsync_compact", choices=sorted(LEVELS) + sorted(LEVEL_ALIASES),
                        help="level whose outline the database must have")
    arguments = parser.parse_args()

    cells = read_lef(arguments.lef)
    figures = read_figures(arguments.figures)
    needed = ["database", "die_width_um", "die_height_um", "core_width_um", "core_height_um",
              "history_named_cells", "history_named_area_um2", "history_read_slack_ns",
              "history_read_start", "history_read_end"]
    missing = [name for name in needed if name not in figures]
    if missing:
        sys.exit(f"targets: {arguments.figures} lacks {', '.join(missing)}")
    level = LEVEL_ALIASES.get(arguments.level, arguments.level)
    outline = LEVELS[level]
    floorplan = Path(arguments.floorplan).read_text()
    planned = {}
    for name, pattern in (("utilization", r"starting utilization\s+([\d.]+)"),
                          ("target", r"target starting utilization\s+([\d.]+)"),
                          ("level", r"level\s+(\S+)"),
                          ("core", r"core \(um\)\s+([\d.]+) x ([\d.]+)"),
                          ("die", r"die \(um\)\s+([\d.]+) x ([\d.]+)"),
                          ("die area", r"die area \(um2\)\s+([\d.]+)")):
        match = re.search(rf"^{pattern}\s*$", floorplan, re.M)
        if not match:
            sys.exit(f"targets: no {name} line in {arguments.floorplan}")
        planned[name] = match.groups()

    report = Report()
    report.figure("database", figures["database"])
    report.figure("parasitics", figures["parasitics"])

    # outline, against the level's and the floorplan report's
    report.figure("level in the floorplan report", f"{planned['level'][0]}, checked as {level}",
                  LEVEL_ALIASES.get(planned["level"][0], planned["level"][0]) == level)
    die = (float(figures["die_width_um"]), float(figures["die_height_um"]))
    core = (float(figures["core_width_um"]), float(figures["core_height_um"]))
    for name, size in (("die", die), ("core", core)):
        width, height = size
        aspect = width / height
        level_size = outline[name]
        stated = tuple(float(value) for value in planned[name])
        report.figure(f"{name} (um), level {level_size[0]:.2f} x {level_size[1]:.2f}", f"{width:.2f} x {height:.2f}",
                      all(abs(a - b) <= SIZE_AGREEMENT for a, b in zip(size, level_size)))
        report.figure(f"{name} in the floorplan report (um)", f"{stated[0]:.2f} x {stated[1]:.2f}",
                      all(abs(a - b) <= SIZE_AGREEMENT for a, b in zip(size, stated)))
        report.figure(f"{name} width over height, target {ASPECT} +/- {ASPECT_TOLERANCE:.0%}",
                      f"{aspect:.4f}", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE)
    die_area = die[0] * die[1]
    if outline["die_area_max"] is None:
        report.figure("die area (um2), no limit at this level", f"{die_area:.0f}")
    else:
        report.figure(f"die area (um2), at most {outline['die_area_max']}", f"{die_area:.0f}",
                      die_area <= outline["die_area_max"])
    report.figure("die area in the floorplan report (um2)", planned["die area"][0],
                  abs(float(planned["die area"][0]) - die_area) <= 0.5)

    # starting utilization
    standard, macro, count = start_area(arguments.start_def, cells)
    utilization = (standard + macro) / (core[0] * core[1])
    report.figure("standard cells before tree and repair", count)
    report.figure("standard-cell area before tree and repair (um2)", f"{standard:.0f}")
    report.figure("macro area (um2)", f"{macro:.0f}")
    report.figure("core area (um2)", f"{core[0] * core[1]:.0f}")
    target = outline["utilization"]
    report.figure(f"starting utilization, target {target} +/- {UTILIZATION_TOLERANCE:.2f}",
                  f"{utilization:.4f}", abs(utilization - target) <= UTILIZATION_TOLERANCE)
    stated = float(planned["utilization"][0])
    report.figure("starting utilization in the floorplan report", f"{stated:.3f}",
                  abs(stated - target) <= UTILIZATION_TOLERANCE and abs(stated - utilization) <= AGREEMENT)
    report.figure("target starting utilization in the floorplan report", planned["target"][0],
                  abs(float(planned["target"][0]) - target) < 0.0005)

    # utilization of the database, its standard cells (fill aside) and the macros over the core
    final_cells = float(figures["cell_area_um2"])
    report.figure("standard-cell area of the database (um2)", f"{final_cells:.0f}")
    report.figure("utilization of the database", f"{(final_cells + macro) / (core[0] * core[1]):.4f}")

    # history file
    netlist = Netlist(arguments.netlist)
    logic_count, logic_area, read_count, write_count = history_logic(netlist, cells)
    named_area = float(figures["history_named_area_um2"])
    report.figure("history file, registers and clock gates", figures["history_named_cells"])
    report.figure("history file, their area (um2)", f"{named_area:.0f}")
    report.figure("history file, logic by cone (read, write)", f"{logic_count} ({read_count}, {write_count})")
    report.figure("history file, logic area by cone (um2)", f"{logic_area:.0f}")
    report.figure("history file, cell area (um2)", f"{named_area + logic_area:.0f}")
    report.figure("history read path, worst setup slack at slow (ns)", figures["history_read_slack_ns"])
    report.figure("history read path, start", figures["history_read_start"])
    report.figure("history read path, end", figures["history_read_end"])

    text = "Targets of hsync that sign-off does not measure\n\n" + "\n".join(report.lines) + "\n"
    text += f"\n{'targets: ' + str(report.failures) + ' failed' if report.failures else 'targets: all passed'}\n"
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    print(text, end="")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
