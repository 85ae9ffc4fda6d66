#!/usr/bin/env python3
"""Holds the hand-off views of an HSYNC top to the netlist, the die and each other."""
import argparse
import re
import shutil
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, chain_order  # noqa: E402

TOP = "hsync"
CLOCK = "clk"
CORNERS = ["slow", "typ", "fast"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
# TopMetal2 belongs to the chip.
CHIP_LAYER = "TopMetal2"
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
GRID = 0.005


def view_files():
    return ([f"{TOP}.lef", f"{TOP}.v", f"{TOP}_sim.v", f"{TOP}.spef", f"{TOP}.sdc", f"{TOP}_shift.sdc",
             f"{TOP}.gds", f"{TOP}_scan.txt"] + [f"{TOP}_{corner}.lib" for corner in CORNERS])


SCAN_COLUMNS = ["chain", "position", "flop", "cell", "pin", "net", "driver"]
SCAN_SPOILED = (2, 300)


class Results:
    def __init__(self):
        self.failed = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def fail_to_read(message):
    sys.exit(f"check_views: {message}")


# netlist
def read_ports(path):
    """Ports of the top module, bit by bit, with their directions."""
    text = Path(path).read_text()
    module = re.search(rf"^module\s+{TOP}\s*\(", text, re.M)
    if not module:
        fail_to_read(f"no module {TOP} in {path}")
    ports = {}
    for statement in re.finditer(r"[^;]*;", text[module.end():]):
        words = statement.group(0).split()
        if not words or words[0] == ");":
            continue
        if words[0] not in ("input", "output", "inout"):
            if ports:
                break
            continue
        declaration = re.fullmatch(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;",
                                   statement.group(0))
        if not declaration:
            fail_to_read(f"unread port declaration in {path}: {' '.join(words)}")
        direction, width, name = declaration.groups()
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        fail_to_read(f"no ports in {path}")
    return ports


def read_die(def_path):
    with open(def_path) as handle:
        units = None
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and units:
                x1, y1, x2, y2 = (int(value) / units for value in match.groups())
                return x2 - x1, y2 - y1
            if line.startswith("COMPONENTS"):
                break
    fail_to_read(f"no UNITS and DIEAREA ahead of COMPONENTS in {def_path}")


# scan chains
def read_scan_table(path):
    """Rows of the scan view as (chain, position, flop, cell), in file order."""
    lines = [line.split() for line in Path(path).read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    if not lines or lines[0] != SCAN_COLUMNS:
        fail_to_read(f"{path} has no column line {' '.join(SCAN_COLUMNS)}")
    rows = []
    for words in lines[1:]:
        if len(words) != len(SCAN_COLUMNS) or not words[0].isdigit() or not words[1].isdigit():
            fail_to_read(f"unread line in {path}: {' '.join(words)}")
        rows.append((int(words[0]), int(words[1]), words[2], words[3]))
    if not rows:
        fail_to_read(f"no flops in {path}")
    return rows


# LEF
def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO\s+{TOP}\s*$(.*?)^END\s+{TOP}\s*$", text, re.S | re.M)
    if not macro:
        fail_to_read(f"no MACRO {TOP} in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail_to_read(f"no SIZE in {path}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.S | re.M):
        name, content, end = pin.groups()
        if end != name:
            fail_to_read(f"PIN {name} ends as {end} in {path}")
        direction = re.search(r"DIRECTION\s+(\w+)", content)
        use = re.search(r"USE\s+(\w+)", content)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes(content),
        }
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    return {
        "size": (float(size.group(1)), float(size.group(2))),
        "pins": pins,
        "obstructions": shapes(obstructions.group(1)) if obstructions else [],
    }


def shapes(text):
    """(layer, x1, y1, x2, y2) of every RECT, under the LAYER line before it."""
    found = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, *(float(value) for value in words[1:5])))
    return found


# Liberty
TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            fail_to_read(f"Liberty: unread text at offset {position}")
        position = match.end()
        token = match.group(0)
        if token.isspace() or token == "\\\n" or token.startswith("/*"):
            continue
        yield token
    if position != len(text):
        fail_to_read(f"Liberty: unread text at offset {position}")


def parse_liberty(path):
    stream = list(tokens(Path(path).read_text()))
    root = Group("file", [])
    stack = [root]
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            fail_to_read(f"{path}: ends inside a statement")
        index += 1
        return stream[index - 1]

    while index < len(stream):
        token = take()
        if token == "}":
            stack.pop()
            if not stack:
                fail_to_read(f"{path}: unbalanced braces")
            continue
        name = token
        token = take()
        if token == ":":
            value = take()
            if take() != ";":
                fail_to_read(f"{path}: attribute {name} has no semicolon")
            stack[-1].attributes[name] = value.strip('"')
        elif token == "(":
            args = []
            while (token := take()) != ")":
                if token != ",":
                    args.append(token.strip('"'))
            token = take()
            if token == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
            elif token == ";":
                stack[-1].attributes.setdefault(name, args)
            else:
                fail_to_read(f"{path}: {name}(...) followed by {token}")
        else:
            fail_to_read(f"{path}: {name} followed by {token}")
    if len(stack) != 1:
        fail_to_read(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        fail_to_read(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def table_values(group):
    values = group.attributes.get("values")
    if not values:
        fail_to_read(f"table {group.kind} without values")
    return [float(number) for row in values for number in row.split(",")]


def late_clock_to_output(pin):
    """Largest delay of the pin's latest arc from the clock, over both edges."""
    delays = []
    for timing in pin.find("timing"):
        if timing.attributes.get("related_pin") != CLOCK:
            continue
        if timing.attributes.get("timing_type") != "rising_edge":
            continue
        for table in timing.groups:
            if table.kind in ("cell_rise", "cell_fall"):
                delays.append(max(table_values(table)))
    return max(delays) if delays else None


def insertion_delay(cell):
    """Largest late insertion delay on the clock pin."""
    for pin in cell.find("pin"):
        if pin.args == [CLOCK]:
            for timing in pin.find("timing"):
                if timing.attributes.get("timing_type") == "max_clock_tree_path":
                    return max(max(table_values(table)) for table in timing.groups)
    return None


# constraints
def sdc_ports(path, command, option=""):
    """Ports that an SDC command names, joined across continued lines."""
    text = Path(path).read_text().replace("\\\n", " ")
    found = set()
    for line in text.splitlines():
        words = line.split()
        if words[:1] != [command] or (option and option not in words):
            continue
        for braced, bare in re.findall(r"\[get_ports (?:\{([^}]*)\}|([^\s\]]+))\]", line):
            found.update((braced or bare).split())
    return found


def check(views, def_path):
    results = Results()
    missing = [name for name in view_files() if not (views / name).is_file()]
    if missing:
        fail_to_read(f"missing in {views}: {', '.join(missing)}")

    ports = read_ports(views / f"{TOP}.v")
    signal_ports = {name: direction for name, direction in ports.items() if name not in SUPPLIES}
    results.report("netlist supplies", all(ports.get(name) == "inout" for name in SUPPLIES),
                   f"{', '.join(SUPPLIES)} are inout ports of {TOP}.v")
    sim_ports = read_ports(views / f"{TOP}_sim.v")
    results.report("simulation netlist ports", sim_ports == signal_ports,
                   f"{len(sim_ports)} ports against {len(signal_ports)} signal ports of {TOP}.v")

    # scan chains against the netlist without supplies
    table = read_scan_table(views / f"{TOP}_scan.txt")
    chains = {}
    for chain, position, flop, cell in table:
        chains.setdefault(chain, []).append((position, flop, cell))
    gaps = [f"chain {chain}" for chain, rows in sorted(chains.items())
            if [row[0] for row in rows] != list(range(len(rows)))]
    repeated = [name for name, count in Counter(row[2] for row in table).items() if count > 1]
    results.report("scan positions", not gaps and not repeated,
                   f"positions of {len(chains)} chains in order from 0, "
                   f"{'gaps in ' + ', '.join(gaps) if gaps else 'no gaps'}, {len(repeated)} flops listed twice"
                   + (f": {', '.join(repeated[:4])}" if repeated else ""))

    scan_inputs = sorted(name for name in sim_ports if name.startswith("scan_in["))
    scan_outputs = sorted(name for name in sim_ports if name.startswith("scan_out["))
    results.report("scan chains", sorted(chains) == list(range(len(scan_inputs)))
                   and len(scan_inputs) == len(scan_outputs),
                   f"{len(chains)} chains in the view, {len(scan_inputs)} scan_in and "
                   f"{len(scan_outputs)} scan_out ports in {TOP}_sim.v")

    netlist = Netlist(views / f"{TOP}_sim.v")
    # The spare flops stay off the chains until a fix wires them in.
    scan_flops = {name: inst.master for name, inst in netlist.instances.items()
                  if "SCD" in inst.pins and not name.startswith("spare_")}
    spares = sum(1 for name, inst in netlist.instances.items() if "SCD" in inst.pins and name.startswith("spare_"))
    unknown = [f"{flop} ({cell})" for _, _, flop, cell in table if scan_flops.get(flop) != cell]
    results.report("scan flops", len(table) == len(scan_flops) and not unknown,
                   f"{len(table)} in the view, {len(scan_flops)} scan flops in {TOP}_sim.v and {spares} spare "
                   f"flops apart, {len(unknown)} not found with their cell"
                   + (f": {', '.join(unknown[:4])}" if unknown else ""))

    differing = []
    for chain in range(len(scan_inputs)):
        order, ending = chain_order(netlist, chain)
        traced = [inst.name for inst in order]
        listed = [row[1] for row in chains.get(chain, [])]
        if traced != listed or ending != f"scan_out[{chain}]":
            first = next((index for index, pair in enumerate(zip(traced, listed)) if pair[0] != pair[1]),
                         min(len(traced), len(listed)))
            differing.append(f"chain {chain} from position {first} ({len(traced)} traced, "
                             f"{len(listed)} listed, ends {ending})")
    results.report("scan order", not differing,
                   f"every chain of {TOP}_sim.v follows the view from scan_in to scan_out" if not differing
                   else "; ".join(differing))

    # LEF against the netlist and the die
    lef = read_lef(views / f"{TOP}.lef")
    die = read_die(def_path)
    size_fits = all(abs(a - b) < GRID for a, b in zip(lef["size"], die))
    results.report("lef size", size_fits, f"{lef['size'][0]} x {lef['size'][1]} um, die "
                   f"{die[0]} x {die[1]} um")

    lef_ports = {name: (pin["direction"] or "").lower() for name, pin in lef["pins"].items()}
    netlist_ports = dict(ports)
    wrong = sorted(name for name in set(lef_ports) | set(netlist_ports)
                   if lef_ports.get(name) != netlist_ports.get(name))
    differing = [f"{name} ({lef_ports.get(name, 'none')} in LEF, "
                 f"{netlist_ports.get(name, 'none')} in netlist)" for name in wrong[:8]]
    results.report("lef pins", not wrong, f"{len(lef_ports)} pins, {len(netlist_ports)} ports, "
                   + (f"differing: {', '.join(differing)}" if wrong else "names and directions equal"))

    width, height = lef["size"]
    off_edge = []
    for name, pin in lef["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        touches = [shape for shape in pin["shapes"]
                   if min(shape[1], shape[2]) < GRID or shape[3] > width - GRID or shape[4] > height - GRID]
        if not touches:
            off_edge.append(name)
    results.report("lef signal pins on the edge", not off_edge,
                   f"{len(off_edge)} pins without a shape on the die edge"
                   + (f": {', '.join(sorted(off_edge)[:8])}" if off_edge else ""))

    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        layers = sorted({shape[0] for shape in pin["shapes"]}) if pin else []
        good = pin is not None and pin["use"] == use and layers == [SUPPLY_LAYER]
        results.report(f"lef supply {name}", good,
                       f"USE {pin['use'] if pin else 'none'}, {len(pin['shapes']) if pin else 0} shapes on "
                       f"{', '.join(layers) or 'no layer'}")

    blocked = {shape[0] for shape in lef["obstructions"]}
    chip_layer = [name for name, pin in lef["pins"].items() if any(s[0] == CHIP_LAYER for s in pin["shapes"])]
    results.report("lef obstructions", set(BLOCKED_LAYERS) <= blocked and CHIP_LAYER not in blocked
                   and not chip_layer,
                   f"blocked {', '.join(sorted(blocked))}; {CHIP_LAYER} "
                   + ("used" if CHIP_LAYER in blocked or chip_layer else "left free"))

    # Liberty views
    sdc = views / f"{TOP}.sdc"
    held = sdc_ports(sdc, "set_case_analysis")
    no_hold = sdc_ports(sdc, "set_false_path", "-hold")
    if not held:
        fail_to_read(f"no set_case_analysis in {sdc}")
    print(f"note: no arcs are expected on {', '.join(sorted(held))} (case analysis in {TOP}.sdc), "
          f"and no hold arc on {', '.join(sorted(no_hold)) or 'any port'} (false path for hold)")
    delays = {}
    insertion = {}
    for corner in CORNERS:
        library = parse_liberty(views / f"{TOP}_{corner}.lib")
        cells = [cell for cell in library.find("cell") if cell.args == [TOP]]
        if len(cells) != 1:
            results.report(f"lib {corner} cell", False, f"{len(cells)} cells named {TOP}")
            continue
        cell = cells[0]
        units = (library.attributes.get("time_unit"), library.attributes.get("capacitive_load_unit"))
        results.report(f"lib {corner} units", units == ("1ns", ["1", "pF"]),
                       f"time {units[0]}, capacitance {' '.join(units[1] or [])}")

        pins = {pin.args[0]: pin for pin in cell.find("pin")}
        for bus in cell.find("bus"):
            pins.update((pin.args[0], pin) for pin in bus.find("pin"))
        directions = {name: pin.attributes.get("direction") for name, pin in pins.items()}
        wrong = sorted(name for name in set(directions) | set(signal_ports)
                       if directions.get(name) != signal_ports.get(name))
        supplies = sorted(group.args[0] for group in cell.find("pg_pin"))
        results.report(f"lib {corner} pins", not wrong and supplies == sorted(SUPPLIES),
                       f"{len(directions)} pins, {len(signal_ports)} signal ports, supplies "
                       f"{', '.join(supplies) or 'none'}"
                       + (f", differing: {', '.join(wrong[:8])}" if wrong else ""))

        lacking = []
        for name, direction in signal_ports.items():
            if name == CLOCK or name in held:
                continue
            if name not in pins:
                lacking.append(f"{name} (no pin)")
                continue
            kinds = {timing.attributes.get("timing_type") for timing in pins[name].find("timing")
                     if timing.attributes.get("related_pin") == CLOCK}
            if direction == "input":
                needed = {"setup_rising"} if name in no_hold else {"setup_rising", "hold_rising"}
            else:
                needed = {"rising_edge"}
            if not needed <= kinds:
                lacking.append(f"{name} ({', '.join(sorted(needed - kinds))})")
        tree = {timing.attributes.get("timing_type") for timing in pins[CLOCK].find("timing")} \
            if CLOCK in pins else set()
        if not {"min_clock_tree_path", "max_clock_tree_path"} <= tree:
            lacking.append(f"{CLOCK} (clock tree paths)")
        results.report(f"lib {corner} arcs", not lacking,
                       f"{len(lacking)} ports lack an arc from {CLOCK}"
                       + (f": {', '.join(lacking[:8])}" if lacking else ""))

        delays[corner] = {name: late_clock_to_output(pins[name]) for name, direction in signal_ports.items()
                          if direction == "output" and name in pins}
        insertion[corner] = insertion_delay(cell)

    # Slow delays in a fast view would hide hold misses at the chip.
    for slower, faster in zip(CORNERS, CORNERS[1:]):
        if slower not in delays or faster not in delays:
            results.report(f"corners {slower} over {faster}", False, "a view has no cell to compare")
            continue
        out_of_order = sorted(name for name in delays[slower]
                              if delays[slower][name] is None or delays[faster].get(name) is None
                              or delays[slower][name] <= delays[faster][name])
        worst = {corner: max((value for value in delays[corner].values() if value is not None), default=0.0)
                 for corner in (slower, faster)}
        results.report(f"corners {slower} over {faster}", not out_of_order
                       and (insertion[slower] or 0.0) > (insertion[faster] or 0.0),
                       f"largest tabled clock to output {worst[slower]:.3f} against {worst[faster]:.3f} ns, "
                       f"largest insertion {insertion[slower] or 0.0:.3f} against "
                       f"{insertion[faster] or 0.0:.3f} ns; "
                       f"{len(out_of_order)} outputs not slower"
                       + (f": {', '.join(out_of_order[:8])}" if out_of_order else ""))

    # constraints of both modes
    for name in (f"{TOP}.sdc", f"{TOP}_shift.sdc"):
        path = views / name
        clocks = sdc_ports(path, "create_clock")
        drivers = sdc_ports(path, "set_driving_cell")
        budgeted = sdc_ports(path, "set_input_delay") | sdc_ports(path, "set_output_delay")
        open_ports = sorted(set(signal_ports) - budgeted - {CLOCK} - sdc_ports(path, "set_case_analysis"))
        results.report(f"sdc {name}", clocks == {CLOCK} and not drivers and not open_ports,
                       f"clock on {', '.join(sorted(clocks)) or 'no port'}, "
                       f"{len(drivers)} driving cells, {len(open_ports)} ports without a budget"
                       + (f": {', '.join(open_ports[:8])}" if open_ports else ""))

    # parasitics and layout
    with open(views / f"{TOP}.spef") as handle:
        header = [next(handle, "") for _ in range(12)]
    design = [line.split()[1].strip('"') for line in header if line.startswith("*DESIGN ")]
    results.report("spef design", design == [TOP], f"*DESIGN {' '.join(design) or 'missing'}")

    try:
        import klayout.db as kdb
    except ImportError:
        fail_to_read("the klayout module is needed to read the GDS")
    layout = kdb.Layout()
    layout.read(str(views / f"{TOP}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cell().dbbox() if len(tops) == 1 else None
    fits = box is not None and abs(box.left) < GRID and abs(box.bottom) < GRID \
        and abs(box.width() - die[0]) < GRID and abs(box.height() - die[1]) < GRID
    results.report("gds", tops == [TOP] and fits,
                   f"top cells {', '.join(tops)}, extent {box.width() if box else 0:.2f} x "
                   f"{box.height() if box else 0:.2f} um")

    print(f"views: {'all passed' if not results.failed else f'{results.failed} failed'}")
    return results.failed == 0


def spoil(views, out):
    """A copy of the views with faults that the check must find: a LEF with one pin turned round,
    one missing and the width grown by a site, a typical view without the arcs of s_axis_tvalid,
    a fast view with the slow delays, and a scan view without one flop."""
    out.mkdir(parents=True, exist_ok=True)
    for name in view_files():
        target = out / name
        if target.exists() or target.is_symlink():
            target.unlink()
        if name not in (f"{TOP}.lef", f"{TOP}_typ.lib", f"{TOP}_fast.lib", f"{TOP}_scan.txt"):
            target.symlink_to((views / name).resolve())

    lef = (views / f"{TOP}.lef").read_text()
    lef, turned = re.subn(r"(PIN m_axis_tready\s+DIRECTION) INPUT", r"\1 OUTPUT", lef)
    lef, dropped = re.subn(r"^  PIN scan_out\[7\]$.*?^  END scan_out\[7\]\n", "", lef, flags=re.S | re.M)
    lef, grown = re.subn(r"SIZE ([\d.]+) BY", lambda m: f"SIZE {float(m.group(1)) + 0.48:.2f} BY", lef)
    if (turned, dropped, grown) != (1, 1, 1):
        fail_to_read("the LEF to spoil lacks m_axis_tready, scan_out[7] or SIZE")
    (out / f"{TOP}.lef").write_text(lef)

    typical = (views / f"{TOP}_typ.lib").read_text()
    start = typical.find('    pin("s_axis_tvalid") {')
    timing = typical.find("      timing() {", start)
    end = typical.find('\n    pin("', start + 1)
    if start < 0 or timing < 0 or end < 0 or timing > end:
        fail_to_read("the typical view to spoil lacks the arcs of s_axis_tvalid")
    (out / f"{TOP}_typ.lib").write_text(typical[:timing] + "    }" + typical[end:])

    slow = (views / f"{TOP}_slow.lib").read_text()
    (out / f"{TOP}_fast.lib").write_text(slow.replace(f"library ({TOP}_slow)", f"library ({TOP}_fast)", 1))
    chain, position = SCAN_SPOILED
    lines = (views / f"{TOP}_scan.txt").read_text().splitlines(keepends=True)
    kept = [line for line in lines if line.split()[:2] != [str(chain), str(position)]]
    if len(kept) != len(lines) - 1:
        fail_to_read(f"the scan view to spoil has no flop {position} on chain {chain}")
    (out / f"{TOP}_scan.txt").write_text("".join(kept))
    print(f"spoiled views in {out}")


def main():
    global TOP
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default=TOP, help="top module, which names every view")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--spoil", type=Path, help="write a spoiled copy of the views here and stop")
    args = parser.parse_args()
    TOP = args.top
    if args.spoil:
        spoil(args.views, args.spoil)
        return 0
    return 0 if check(args.views, args.def_path) else 1


if __name__ == "__main__":
    sys.exit(main())
