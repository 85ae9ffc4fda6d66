#!/usr/bin/env python3
"""Power of a layout by unit, clock network and clock gate, from a per-instance power table, the
netlist it was computed on and the workload's SAIF."""
import argparse
import collections
import json
import re
import sys
import textwrap
import time
from pathlib import Path

# Names that the flow gives to the cells it adds. They belong to a unit only through what they drive.
LOGIC_NAME = re.compile(r"_\d+_|(rebuffer|load_slew|fanout|remap|hold|input|output|max_cap|max_length|wire|split"
                        r"|clone)\d+|port_buffer_\d+")
SPARE_NAME = re.compile(r"spare_")
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*$")
TRAILING_INDEX = re.compile(r"(\[\d+\])+$")
MW = 1e3
SHARED_TREE = "(shared trunk)"


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


# power table

def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: header {header} is not {expected}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, not 6")
            try:
                figures = tuple(float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: a power figure does not parse: {line.strip()}")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1],) + figures
    if not rows:
        fail(f"{path}: no instances")
    return rows


# Liberty: pin directions, clock pins and the kind of each cell

LIBERTY_TOKEN = re.compile(r"/\*.*?\*/|(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}]*);", re.S)


class Master:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.sequential = False
        self.gate = False
        self.macro = False
        self.physical_flag = False

    @property
    def outputs(self):
        return {pin for pin, direction in self.directions.items() if direction == "output"}

    @property
    def physical(self):
        return self.physical_flag or not (self.outputs or self.sequential or self.macro)


def read_liberty(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        stack = []
        cell = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, attribute, value = match.groups()
            if match.group(0) == "}":
                if not stack:
                    fail(f"{path}: unbalanced braces")
                kind, _ = stack.pop()
                if kind == "cell":
                    cell = None
                continue
            if group:
                name = argument.strip().strip('"')
                stack.append((group, name))
                if group == "cell":
                    cell = masters.setdefault(name, Master(name))
                elif cell and group in ("ff", "latch", "ff_bank", "latch_bank"):
                    cell.sequential = True
                elif cell and group == "memory":
                    cell.macro = True
                continue
            if not attribute or not cell:
                continue
            value = value.strip().strip('"').strip()
            if attribute == "clock_gating_integrated_cell":
                cell.gate = True
            elif attribute in ("is_filler_cell", "is_decap_cell", "is_tap_cell") and value == "true":
                cell.physical_flag = True
            elif attribute == "is_macro_cell" and value == "true":
                cell.macro = True
            pins = [name for kind, name in stack if kind in ("pin", "bus")]
            if not pins:
                continue
            pin = TRAILING_INDEX.sub("", re.sub(r"\[\d+:\d+\]$", "", pins[-1]))
            if attribute == "direction":
                cell.directions[pin] = value
            elif attribute == "clock" and value == "true":
                cell.clock_pins.add(pin)
        if stack:
            fail(f"{path}: unbalanced braces")
    for master in masters.values():
        if master.gate:
            master.sequential = False
        for pin in [pin for pin, direction in master.directions.items() if direction == "internal"]:
            del master.directions[pin]
    return masters


# netlist

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
                           r"|//[^\n]*|/\*.*?\*/|(\S)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = {}


def bit_names(name, vector):
    if not vector:
        return [name]
    high, low = vector
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def verilog_tokens(text):
    for match in VERILOG_TOKEN.finditer(text):
        escaped, plain, number, symbol = match.groups()
        if escaped is not None:
            yield "id", escaped
        elif plain is not None:
            yield "id", plain
        elif number is not None:
            yield "num", number
        elif symbol is not None:
            yield "op", symbol


def read_netlist(path):
    tokens = list(verilog_tokens(Path(path).read_text()))
    netlist = Netlist()
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take(kind=None, value=None):
        nonlocal position
        token = peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"{path}: expected {value or kind} near token {position} ({token[1]!r}), "
                 f"after {' '.join(t[1] for t in tokens[max(0, position - 8):position])}")
        position += 1
        return token[1]

    def expression():
        kind, value = peek()
        if (kind, value) == ("op", "{"):
            take()
            bits = []
            while True:
                bits += expression()
                if peek() == ("op", ","):
                    take()
                    continue
                take("op", "}")
                return bits
        if kind == "num":
            take()
            return []
        if kind == "id":
            name = take()
            if peek() == ("op", "["):
                take()
                high = int(take("num"))
                low = high
                if peek() == ("op", ":"):
                    take()
                    low = int(take("num"))
                take("op", "]")
                return bit_names(name, (high, low))
            return bit_names(name, netlist.vectors.get(name))
        if (kind, value) == ("op", ")"):
            return []
        fail(f"{path}: cannot read the connection at {value!r} (token {position})")

    def skip_balanced():
        depth = 0
        while True:
            value = take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    while peek()[0] != "end":
        if peek() == ("id", "module"):
            if netlist.module:
                fail(f"{path}: more than one module; give a flat netlist")
            take()
            netlist.module = take("id")
            while take() != ";":
                pass
            continue
        if not netlist.module:
            take()
            continue
        keyword = peek()[1]
        if keyword == "endmodule":
            take()
            continue
        if keyword in DECLARATIONS:
            take()
            vector = None
            if peek() == ("op", "["):
                take()
                high = int(take("num"))
                take("op", ":")
                low = int(take("num"))
                take("op", "]")
                vector = (high, low)
            while True:
                name = take("id")
                if vector:
                    netlist.vectors[name] = vector
                if keyword in ("input", "output", "inout"):
                    for bit in bit_names(name, vector):
                        netlist.ports[bit] = keyword
                if take("op") == ";":
                    break
            continue
        if keyword == "assign":
            take()
            left = expression()
            take("op", "=")
            right = expression()
            take("op", ";")
            if len(left) != len(right):
                fail(f"{path}: an assign of {len(left)} bits from {len(right)} is not handled")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
            continue
        master = take("id")
        if peek() == ("op", "#"):
            take()
            skip_balanced()
        name = take("id")
        take("op", "(")
        connections = {}
        while peek() != ("op", ")"):
            if peek() == ("op", ","):
                take()
                continue
            if peek() != ("op", "."):
                fail(f"{path}: instance {name} connects by position, which is not handled")
            take()
            pin = take("id")
            take("op", "(")
            connections[pin] = expression()
            take("op", ")")
        take("op", ")")
        take("op", ";")
        if name in netlist.instances:
            fail(f"{path}: instance {name} appears twice")
        netlist.instances[name] = (master, connections)
    if not netlist.module:
        fail(f"{path}: no module")
    return netlist


# SAIF

SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\"])+')


def read_saif(path, clock, scope):
    stack = [[]]
    for match in SAIF_TOKEN.finditer(Path(path).read_text()):
        token = match.group(0)
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                fail(f"{path}: unbalanced parentheses")
            group = stack.pop()
            stack[-1].append(group)
        else:
            stack[-1].append(re.sub(r"\\(.)", r"\1", token))
    if len(stack) != 1 or not stack[0] or stack[0][0][0] != "SAIFILE":
        fail(f"{path}: not a SAIF file")
    top = stack[0][0]
    duration = None
    scopes = {}

    def visit(group, path_names):
        for item in group:
            if not isinstance(item, list) or not item:
                continue
            if item[0] == "INSTANCE":
                names = [word for word in item[1:] if isinstance(word, str) and not word.startswith('"')]
                if not names:
                    fail(f"{path}: an INSTANCE without a name under {'/'.join(path_names)}")
                visit(item, path_names + (names[0],))
            elif item[0] in ("NET", "PORT"):
                nets = scopes.setdefault(path_names, {})
                for entry in item[1:]:
                    if not isinstance(entry, list) or not entry or not isinstance(entry[0], str):
                        fail(f"{path}: a net entry does not parse under {'/'.join(path_names)}")
                    counts = {field[0]: field[1] for field in entry[1:]
                              if isinstance(field, list) and len(field) == 2}
                    if "TC" not in counts:
                        fail(f"{path}: net {entry[0]} under {'/'.join(path_names)} has no TC")
                    nets[entry[0]] = int(counts["TC"])

    for item in top:
        if isinstance(item, list) and item and item[0] == "DURATION":
            duration = float(item[1])
    visit(top, ())
    if scope:
        root = tuple(scope.replace(".", "/").split("/"))
        if root not in scopes:
            fail(f"{path}: no nets under scope {scope}")
    else:
        roots = [names for names, nets in scopes.items() if clock in nets]
        if len(roots) != 1:
            fail(f"{path}: {len(roots)} scopes hold a net {clock}; name one with --saif-scope")
        root = roots[0]
    toggles = {}
    for names, nets in scopes.items():
        if names[:len(root)] != root:
            continue
        prefix = ".".join(names[len(root):])
        for net, count in nets.items():
            toggles[f"{prefix}.{net}" if prefix else net] = count
    return toggles, duration, "/".join(root)


# RTL units

def read_units(path):
    """Unit patterns of the RTL top: its instances, with generate loop labels as indexed scopes."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    patterns = []
    labels = []
    for match in re.finditer(r"\bbegin\s*:\s*(\w+)|\bbegin\b|\bend\b|^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(",
                             text, re.M | re.S):
        label, module, instance = match.groups()
        word = match.group(0).strip()
        if label:
            labels.append(label)
        elif word == "begin":
            labels.append(None)
        elif word == "end":
            if labels:
                labels.pop()
        elif module and module not in ("module", "if", "for", "assign", "always_ff", "always_comb", "always"):
            scopes = [re.escape(name) + r"\[\d+\]" for name in labels if name]
            patterns.append(r"\.".join(scopes + [re.escape(instance)]))
    if not patterns:
        fail(f"{path}: no unit instances found")
    return patterns


def register_group(name):
    return TRAILING_INDEX.sub("", REGISTER_SUFFIX.sub("", name))


# analysis

class Design:
    def __init__(self, table, masters, netlist, toggles, unit_patterns, clock):
        self.table = table
        self.masters = masters
        self.netlist = netlist
        self.toggles = toggles
        self.clock = clock
        self.unit_pattern = re.compile(r"(" + "|".join(unit_patterns) + r")\.")
        self.unit_patterns = unit_patterns
        for name, (cell, *_) in table.items():
            if cell not in masters:
                fail(f"no Liberty cell {cell} (instance {name})")
        self.connect()

    def net(self, name):
        seen = set()
        while name in self.netlist.aliases and name not in seen:
            seen.add(name)
            name = self.netlist.aliases[name]
        return name

    def connect(self):
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.outputs = {}
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                self.drivers[self.net(port)] = ("port", port)
            elif direction == "output":
                self.loads[self.net(port)].append(("port", port))
        for name, (cell, connections) in self.netlist.instances.items():
            master = self.masters.get(cell)
            if not master:
                fail(f"no Liberty cell {cell} (instance {name})")
            outputs = []
            for pin, bits in connections.items():
                direction = master.directions.get(pin)
                if direction is None:
                    fail(f"{cell} has no pin {pin} in the Liberty (instance {name})")
                for bit in bits:
                    net = self.net(bit)
                    if direction == "output":
                        if net in self.drivers:
                            fail(f"net {net} has two drivers: {self.drivers[net][1]} and {name}")
                        self.drivers[net] = (name, pin)
                        outputs.append(net)
                    else:
                        self.loads[net].append((name, pin))
            self.outputs[name] = outputs

    def unit_of_name(self, name):
        match = self.unit_pattern.match(name)
        return match.group(1) if match else None

    def kind(self, name):
        master = self.masters[self.table[name][0] if name in self.table else self.netlist.instances[name][0]]
        if master.physical:
            return "physical"
        if master.gate:
            return "gate"
        if master.macro:
            return "macro"
        if master.sequential:
            return "register"
        return "logic"

    def trace_clock(self):
        """Everything the clock reaches: tree cells, gates and sinks, each with the gate it is behind."""
        clock_net = self.net(self.clock)
        if clock_net not in self.loads:
            fail(f"the netlist has no loads on the clock {self.clock}")
        self.tree = {}
        self.gates = {}
        self.sinks = {}
        self.clock_as_data = []
        queue = collections.deque([(clock_net, None)])
        seen_nets = set()
        while queue:
            net, domain = queue.popleft()
            if net in seen_nets:
                continue
            seen_nets.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "port":
                    self.clock_as_data.append((f"port {pin}", net))
                    continue
                kind = self.kind(name)
                master = self.masters[self.netlist.instances[name][0]]
                if kind == "physical":
                    continue
                if kind == "gate" and pin in master.clock_pins:
                    self.gates[name] = (domain, net)
                    queue.extend((out, name) for out in self.outputs[name])
                elif kind in ("register", "macro") and pin in master.clock_pins:
                    self.sinks[name] = (domain, net)
                elif kind == "logic":
                    self.tree[name] = domain
                    queue.extend((out, domain) for out in self.outputs[name])
                else:
                    self.clock_as_data.append((f"{name}/{pin}", net))
        self.clock_nets = seen_nets

    def assign_by_name(self):
        self.category = {}
        self.unit = {}
        self.pending = []
        unassigned = []
        for name in self.table:
            kind = self.kind(name)
            if kind == "physical":
                self.category[name] = "physical"
            elif kind == "gate":
                self.category[name] = "clock gates"
                self.unit[name] = self.unit_of_name(name) or "-"
            elif name in self.tree:
                self.category[name] = "clock tree"
            elif SPARE_NAME.match(name) and not self.spare_in_use(name):
                self.category[name] = "spare cells"
            elif self.unit_of_name(name):
                self.category[name] = "named"
                self.unit[name] = self.unit_of_name(name)
            elif LOGIC_NAME.fullmatch(name) or SPARE_NAME.match(name):
                self.category[name] = "by connectivity"
                self.pending.append(name)
            else:
                unassigned.append(name)
        if unassigned:
            listed = ", ".join(f"{name} ({self.table[name][0]})" for name in unassigned[:10])
            fail(f"no rule assigns instance {listed}{' and more' if len(unassigned) > 10 else ''}: "
                 f"{len(unassigned)} in all. The name is under no unit of the RTL top, nor of the "
                 "flow's logic or repair cells, and the master is not physical, a clock gate or on the clock tree.")

    def spare_in_use(self, name):
        if name not in self.outputs:
            return False
        for net in self.outputs[name]:
            for load, _ in self.loads.get(net, []):
                if load == "port" or not SPARE_NAME.match(load):
                    return True
        return False

    def check_membership(self):
        missing = [name for name in self.table
                   if self.category[name] != "physical" and name not in self.netlist.instances]
        if missing:
            fail(f"{len(missing)} instances of the table are not in the netlist, first {missing[0]}")
        extra = [name for name in self.netlist.instances if name not in self.table]
        if extra:
            fail(f"{len(extra)} instances of the netlist are not in the table, first {extra[0]}")
        for name, (cell, _) in self.netlist.instances.items():
            if self.table[name][0] != cell:
                fail(f"instance {name} is {self.table[name][0]} in the table and {cell} in the netlist")

    def endpoint_label(self, name):
        category = self.category.get(name)
        if category == "named":
            return self.unit[name]
        if category == "clock gates" and self.unit[name] != "-":
            return self.unit[name]
        return None

    def cones(self):
        """Forward cone of each cell assigned by connectivity: the named pins it reaches first."""
        walking = set(self.pending)
        pin_ids = {}
        labels = []
        cone = {}
        loops = 0

        def pin_id(key, label):
            if key not in pin_ids:
                pin_ids[key] = len(labels)
                labels.append(label)
            return pin_ids[key]

        for start in self.pending:
            if start in cone:
                continue
            stack = [(start, False)]
            active = set()
            while stack:
                name, expanded = stack.pop()
                if name in cone:
                    continue
                if not expanded:
                    if name in active:
                        continue
                    active.add(name)
                    stack.append((name, True))
                    for net in self.outputs[name]:
                        for load, _ in self.loads.get(net, []):
                            if load in walking and load not in cone:
                                if load in active:
                                    loops += 1
                                else:
                                    stack.append((load, False))
                    continue
                reached = set()
                for net in self.outputs[name]:
                    for load, pin in self.loads.get(net, []):
                        if load == "port":
                            reached.add(pin_id(("port", pin), "ports"))
                        elif load in walking:
                            reached |= cone.get(load, frozenset())
                        else:
                            label = self.endpoint_label(load)
                            if label:
                                reached.add(pin_id((load, pin, net), label))
                cone[name] = frozenset(reached)
                active.discard(name)
        self.loops = loops
        return cone, labels

    def sources(self, name, memo, walking, active):
        """Units of the named cells that drive a cell through logic, for logic that reaches ports alone."""
        if name in memo:
            return memo[name]
        active.add(name)
        found = collections.Counter()
        master = self.masters[self.netlist.instances[name][0]]
        for pin, bits in self.netlist.instances[name][1].items():
            if master.directions.get(pin) == "output":
                continue
            for bit in bits:
                driver = self.drivers.get(self.net(bit))
                if not driver:
                    continue
                source = driver[0]
                if source == "port":
                    found["ports"] += 1
                elif source in walking:
                    if source not in active:
                        found.update(self.sources(source, memo, walking, active))
                else:
                    label = self.endpoint_label(source)
                    if label:
                        found[label] += 1
        active.discard(name)
        memo[name] = found
        return found

    def assign_by_connectivity(self):
        cone, labels = self.cones()
        walking = set(self.pending)
        memo = {}
        self.split = []
        self.backward = []
        for name in self.pending:
            counts = collections.Counter(labels[index] for index in cone[name])
            ports = counts.pop("ports", 0)
            if counts:
                best = max(sorted(counts), key=lambda unit: counts[unit])
                if len(counts) > 1:
                    self.split.append((name, counts))
                self.unit[name] = best
                continue
            found = self.sources(name, memo, walking, set())
            found.pop("ports", None)
            if found:
                self.unit[name] = max(sorted(found), key=lambda unit: found[unit])
                self.backward.append(name)
            elif ports or self.sources(name, memo, walking, set()):
                self.unit[name] = "ports"
                self.backward.append(name)
            else:
                fail(f"no rule assigns instance {name} ({self.table[name][0]}): it reaches no named cell "
                     "or port forward, and none drives it")

    def clock_domains(self):
        """Tree cells of the free clock go to the unit of their sinks, or to the shared trunk."""
        self.tree_unit = {}
        for name, domain in self.tree.items():
            if domain:
                self.tree_unit[name] = self.unit_of_name(domain) or "-"
        reach = {}
        free = [name for name, domain in self.tree.items() if domain is None]

        def sink_units(name):
            if name in reach:
                return reach[name]
            counts = collections.Counter()
            for net in self.outputs[name]:
                for load, pin in self.loads.get(net, []):
                    if load == "port":
                        continue
                    if load in self.tree and self.tree[load] is None:
                        counts.update(sink_units(load))
                    elif load in self.sinks or load in self.gates:
                        counts[self.unit_of_name(load) or "-"] += 1
            reach[name] = counts
            return counts

        for name in free:
            counts = sink_units(name)
            self.tree_unit[name] = next(iter(counts)) if len(counts) == 1 else SHARED_TREE


# report

def figures(table, names):
    internal = sum(table[name][1] for name in names)
    switching = sum(table[name][2] for name in names)
    leakage = sum(table[name][3] for name in names)
    total = sum(table[name][4] for name in names)
    return internal, switching, leakage, total


def fixed_table(header, rows, aligns=None):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    aligns = aligns or ["<"] + [">"] * (len(header) - 1)
    lines = []
    for row in [header] + rows:
        lines.append("  ".join(f"{str(value):{align}{width}}" for value, align, width in zip(row, aligns, widths))
                     .rstrip())
        if row is header:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def mw(value):
    return f"{round(value * MW, 3) + 0.0:.3f}"


def share(value, total):
    return f"{100 * value / total:.1f}" if total else "-"


def write_report(design, args, report_json, toggles, duration, scope, clock_pin):
    table = design.table
    total = sum(row[4] for row in table.values())
    lines = []
    add = lines.append
    clock_toggles = toggles.get(design.net(args.clock))
    cycles = clock_toggles / 2

    add("Power breakdown")
    add("")
    add(f"table      {args.instances} ({len(table)} instances)")
    add(f"netlist    {args.netlist} ({len(design.netlist.instances)} instances)")
    window = f"{duration:.0f} time units" if duration else "no DURATION"
    add(f"activity   {args.saif}, scope {scope}, {window}, {args.clock} {clock_toggles} toggles "
        f"({cycles:.0f} cycles)")
    if report_json:
        add(f"sign-off   {args.report_json}")
    add("")

    # groups
    add("1. Groups")
    add("")
    if report_json:
        figure = report_json["figures"]
        rows = []
        for key, label in (("internal_power_mw", "internal"), ("switching_power_mw", "switching"),
                           ("leakage_power_mw", "leakage"), ("clock_power_mw", "clock"),
                           ("sequential_power_mw", "sequential"), ("combinational_power_mw", "combinational"),
                           ("macro_power_mw", "macro"), ("pad_power_mw", "pad"), ("power_mw", "total")):
            if key not in figure:
                fail(f"{args.report_json}: no figure {key}")
            rows.append([label, f"{figure[key]:.3f}", share(figure[key], figure["power_mw"])])
        add("From the sign-off report:")
        lines.extend(fixed_table(["group", "mW", "%"], rows))
        add("")
    classes = collections.defaultdict(list)
    for name in table:
        category = design.category[name]
        if category in ("clock tree", "clock gates", "physical", "spare cells"):
            classes[category].append(name)
        else:
            kind = design.kind(name)
            classes[{"register": "registers", "macro": "macros", "logic": "combinational"}[kind]].append(name)
    rows = []
    for label in ("clock tree", "clock gates", "registers", "combinational", "macros", "spare cells", "physical"):
        internal, switching, leakage, power = figures(table, classes[label])
        rows.append([label, len(classes[label]), mw(internal), mw(switching), mw(leakage), mw(power),
                     share(power, total)])
    internal, switching, leakage, power = figures(table, table)
    rows.append(["total", len(table), mw(internal), mw(switching), mw(leakage), mw(power), "100.0"])
    add("By cell class, from the table (registers include their clock pins):")
    lines.extend(fixed_table(["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "%"], rows))
    add("")

    # units
    add("2. Units")
    add("")
    by_line = collections.defaultdict(list)
    walked = collections.defaultdict(list)
    for name in table:
        category = design.category[name]
        if category in ("named", "by connectivity"):
            by_line[design.unit[name]].append(name)
            if category == "by connectivity":
                walked[design.unit[name]].append(name)
        else:
            by_line[category].append(name)
    units = sorted({design.unit[name] for name in table if design.category[name] in ("named", "by connectivity")}
                   - {"ports"})
    clock_cells = collections.defaultdict(list)
    for name in design.tree:
        clock_cells[design.tree_unit[name]].append(name)
    for name in design.gates:
        clock_cells[design.unit[name]].append(name)
    rows = []
    assigned = 0.0
    for line in units + ["ports", "clock tree", "clock gates", "spare cells", "physical"]:
        names = by_line.get(line, [])
        internal, switching, leakage, power = figures(table, names)
        assigned += power
        registers = sum(1 for name in names if design.kind(name) == "register")
        row = [line, len(names), registers, len(walked.get(line, [])), mw(figures(table, walked.get(line, []))[3]),
               mw(internal), mw(switching), mw(leakage), mw(power), share(power, total), "", ""]
        if line in units:
            clock = figures(table, clock_cells.get(line, []))[3]
            row[-2:] = [mw(clock), share(power + clock, total)]
        rows.append(row)
    rows.append(["total", len(table), sum(1 for name in table if design.kind(name) == "register"),
                 len(design.pending), mw(figures(table, design.pending)[3]),
                 *[mw(value) for value in figures(table, table)],
                 "100.0", mw(figures(table, list(design.tree) + list(design.gates))[3]), ""])
    lines.extend(fixed_table(["line", "cells", "registers", "by walk", "walk mW", "internal mW", "switching mW",
                              "leakage mW", "total mW", "%", "clock mW", "with clock %"], rows))
    add("")
    add("A unit holds the cells named under it and the logic and repair cells assigned to it by the walk")
    add("(columns 'by walk' and 'walk mW'): forward through such cells to the first named registers, macro")
    add("pins, clock gate pins or output ports. A cone that reaches several units goes to the unit with the")
    add("most endpoint pins (ties to the first name). Logic that reaches output ports alone goes to the unit")
    add("that drives it, walking backward, or else to 'ports'.")
    add("The clock column holds the unit's clock gates, the tree cells behind them and the free tree cells")
    add(f"whose sinks are all in the unit (section 3), and the total row adds {SHARED_TREE}. Those cells")
    add("are counted in the clock lines, not in the unit's own total.")
    split_power = figures(table, [name for name, _ in design.split])[3]
    add(f"Decided by the majority rule: {len(design.split)} cells, {mw(split_power)} mW "
        f"({share(split_power, total)}% of the total).")
    add(f"Assigned by the backward walk: {len(design.backward)} cells, "
        f"{mw(figures(table, design.backward)[3])} mW.")
    if design.loops:
        add(f"Combinational loops met in the walk: {design.loops}.")
    largest = sorted(design.split, key=lambda item: -table[item[0]][4])[:10]
    if largest:
        add("")
        add("Largest cells decided by the majority rule:")
        rows = []
        for name, counts in largest:
            reached = ", ".join(f"{unit} {count}" for unit, count in counts.most_common(4))
            more = len(counts) - 4
            rows.append([name, table[name][0], mw(table[name][4]), design.unit[name],
                         reached + (f", {more} more units" if more > 0 else "")])
        lines.extend(fixed_table(["instance", "cell", "mW", "unit", "endpoint pins by unit"], rows,
                                 ["<", "<", ">", "<", "<"]))
    empty = [pattern for pattern in design.unit_patterns
             if not any(re.fullmatch(pattern, unit) for unit in units)]
    if empty:
        add("")
        add(f"Units of the RTL top with no cell in the table: {', '.join(empty)}.")
    add("")
    difference = assigned - total
    add(f"check: units sum {assigned * MW:.6f} mW, table sum {total * MW:.6f} mW, difference {difference * MW:.2e} mW")
    internal, switching, leakage, power = figures(table, table)
    add(f"check: table internal + switching + leakage {(internal + switching + leakage) * MW:.6f} mW "
        f"against its total column {power * MW:.6f} mW")
    if report_json:
        signoff_total = report_json["figures"]["power_mw"]
        add(f"check: sign-off power_mw {signoff_total:.6f} mW, table sum {total * MW:.6f} mW, "
            f"difference {total * MW - signoff_total:+.2e} mW")
    if abs(difference) > 1e-9 * max(total, 1e-12) + 1e-15:
        fail(f"the units sum to {assigned} W, not the table's {total} W")
    add("")

    # clock network
    add("3. Clock network")
    add("")
    tree = list(design.tree)
    free_tree = [name for name in tree if design.tree[name] is None]
    gated_tree = [name for name in tree if design.tree[name] is not None]
    gates = list(design.gates)
    rows = []
    for label, names in (("tree cells on the free clock", free_tree), ("tree cells behind gates", gated_tree),
                         ("all tree cells", tree), ("clock gates", gates)):
        internal, switching, leakage, power = figures(table, names)
        rows.append([label, len(names), mw(internal), mw(switching), mw(leakage), mw(power), share(power, total)])
    network = figures(table, tree + gates)[3]
    if clock_pin is not None:
        value, source = clock_pin
        clocked = sum(1 for name in design.sinks if design.kind(name) == "register")
        rows.append([f"register clock pins ({source})", clocked,
                     "", "", "", f"{value:.3f}", share(value / MW, total)])
        network += value / MW
    rows.append(["clock network", "", "", "", "", mw(network), share(network, total)])
    lines.extend(fixed_table(["part", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "% of total"],
                             rows))
    if clock_pin is None:
        add("register clock pins: not measured here (the table holds each register's power as one figure)")
    elif args.clock_pin_mw is None:
        add(f"register clock pins from {args.flow_power_report}; they are part of the registers' power in the table")
    else:
        add("register clock pins as given; they are part of the registers' power in the table")
    if report_json:
        add(f"sign-off's clock group: {report_json['figures']['clock_power_mw']:.3f} mW")
    add("The tree cells' switching power includes the clock wires they drive. The clock port's own net")
    add("has no driver cell, and its power is in no line.")
    masters = collections.Counter(table[name][0] for name in tree)
    add("tree cells by master: " + ", ".join(f"{cell} {count}" for cell, count in sorted(masters.items())))
    sinks = collections.Counter(design.kind(name) for name in design.sinks)
    add(f"clock sinks: {sinks['register']} registers, {sinks['macro']} macros, {len(gates)} clock gates")
    unclocked = [name for name in table if design.kind(name) == "register" and name not in design.sinks]
    if unclocked:
        add(f"registers the clock does not reach: {len(unclocked)} "
            f"({', '.join(sorted({register_group(name) for name in unclocked})[:4])}...)")
    nested = [name for name, (domain, _) in design.gates.items() if domain]
    if nested:
        add(f"clock gates behind other gates: {len(nested)}")
    if design.clock_as_data:
        add(f"clock used off the clock pins: {len(design.clock_as_data)}, first "
            f"{design.clock_as_data[0][0]} on {design.clock_as_data[0][1]}")
    misnamed = [name for name in table if name.startswith("clkbuf") and name not in design.tree]
    if misnamed:
        add(f"cells named as clock buffers but off the clock: {len(misnamed)}, first {misnamed[0]}")
    add("")
    add("By unit: gated tree cells belong to their gate's unit, and free tree cells to the unit of the")
    add(f"sinks (registers, macros, gates) they reach, or to {SHARED_TREE} where those are in several units.")
    rows = []
    clock_units = sorted(set(design.tree_unit.values()) | {design.unit[name] for name in gates}
                         | {design.unit.get(name, "-") for name in design.sinks})
    for unit in clock_units:
        free_cells = [name for name in free_tree if design.tree_unit[name] == unit]
        gated_cells = [name for name in gated_tree if design.tree_unit[name] == unit]
        unit_gates = [name for name in gates if design.unit[name] == unit]
        registers = [name for name in design.sinks
                     if design.kind(name) == "register" and design.unit.get(name, "-") == unit]
        gated_registers = sum(1 for name in registers if design.sinks[name][0])
        rows.append([unit, len(registers) - gated_registers, gated_registers, len(free_cells),
                     mw(figures(table, free_cells)[3]), len(gated_cells), mw(figures(table, gated_cells)[3]),
                     len(unit_gates), mw(figures(table, unit_gates)[3]),
                     mw(figures(table, free_cells + gated_cells + unit_gates)[3])])
    rows.append(["total", sum(int(row[1]) for row in rows), sum(int(row[2]) for row in rows), len(free_tree),
                 mw(figures(table, free_tree)[3]), len(gated_tree), mw(figures(table, gated_tree)[3]), len(gates),
                 mw(figures(table, gates)[3]), mw(figures(table, tree + gates)[3])])
    lines.extend(fixed_table(["unit", "free regs", "gated regs", "free cells", "mW", "gated cells", "mW", "gates",
                              "mW", "clock mW"], rows))
    add("")

    # clock gates
    add("4. Clock gates")
    add("")
    add(f"open = toggles of the gated clock / toggles of {args.clock}, over the whole activity window")
    behind = collections.defaultdict(list)
    for name, (domain, _) in design.sinks.items():
        if domain:
            behind[domain].append(name)
    gated_tree_of = collections.defaultdict(list)
    for name in gated_tree:
        gated_tree_of[design.tree[name]].append(name)
    rows = []
    details = []
    for gate in sorted(gates, key=lambda name: (design.unit[name], natural_key(name))):
        outputs = design.outputs[gate]
        if len(outputs) != 1:
            fail(f"clock gate {gate} drives {len(outputs)} nets")
        gated_net = outputs[0]
        if gated_net not in toggles:
            fail(f"no activity for the gated clock {gated_net} of {gate}")
        registers = [name for name in behind[gate] if design.kind(name) == "register"]
        macros = [name for name in behind[gate] if design.kind(name) == "macro"]
        unit = design.unit[gate]
        short = gate[len(unit) + 1:] if gate.startswith(unit + ".") else gate
        rows.append([unit, short, len(registers), f"{toggles[gated_net] / clock_toggles:.4f}",
                     mw(table[gate][4]), mw(figures(table, gated_tree_of[gate])[3]), len(gated_tree_of[gate]),
                     mw(figures(table, registers)[3])])
        groups = collections.Counter(unit_relative(register_group(name), unit) for name in registers)
        listed = ", ".join([f"{group} {count}" for group, count in sorted(groups.items(),
                                                                          key=lambda item: natural_key(item[0]))]
                           + [f"macro {name}" for name in macros])
        details.extend(textwrap.wrap(f"{unit} {short}: {listed or 'nothing'}", 110, subsequent_indent="    "))
    lines.extend(fixed_table(["unit", "gate", "registers", "open", "gate mW", "tree mW", "tree cells",
                              "registers mW"], rows, ["<", "<", ">", ">", ">", ">", ">", ">"]))
    add("")
    add("Registers behind each gate, by name group with bit counts:")
    lines.extend(details)
    add("")

    # ungated registers
    add("5. Registers behind no gate")
    add("")
    add(f"rate = transitions of Q per clock cycle ({args.clock} toggles / 2), so 1.0 is a change every cycle;")
    add("max is the busiest bit of the group, mean the mean over its bits.")
    free = [name for name, (domain, _) in design.sinks.items() if domain is None and design.kind(name) == "register"]
    unit_of = {name: design.unit.get(name) or "-" for name in free}
    rates = {}
    no_activity = []
    for name in free:
        master = design.masters[design.netlist.instances[name][0]]
        nets = [design.net(bit) for pin, bits in design.netlist.instances[name][1].items()
                if master.directions.get(pin) == "output" for bit in bits]
        counted = [toggles[net] for net in nets if net in toggles]
        if not counted:
            no_activity.append(name)
            continue
        rates[name] = max(counted) / cycles
    rows = []
    for unit in sorted(set(unit_of.values())):
        names = [name for name in free if unit_of[name] == unit]
        known = [rates[name] for name in names if name in rates]
        rows.append([unit, len(names), mw(figures(table, names)[3]), f"{max(known):.4f}" if known else "n/a",
                     f"{sum(known) / len(known):.4f}" if known else "n/a"])
    rows.append(["total", len(free), mw(figures(table, free)[3]), "", ""])
    lines.extend(fixed_table(["unit", "bits", "mW", "max rate", "mean rate"], rows))
    add("")
    groups = collections.defaultdict(list)
    for name in free:
        groups[(unit_of[name], register_group(name))].append(name)
    rows = []
    for (unit, group), names in sorted(groups.items(), key=lambda item: (item[0][0], -figures(table, item[1])[3])):
        known = [rates[name] for name in names if name in rates]
        rows.append([unit, unit_relative(group, unit), len(names), mw(figures(table, names)[3]),
                     f"{max(known):.4f}" if known else "n/a", f"{sum(known) / len(known):.4f}" if known else "n/a"])
    lines.extend(fixed_table(["unit", "group", "bits", "mW", "max rate", "mean rate"], rows,
                             ["<", "<", ">", ">", ">", ">"]))
    if no_activity:
        add(f"registers with no activity on their outputs in the SAIF: {len(no_activity)}, first {no_activity[0]}")
    add("")
    return lines


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def unit_relative(name, unit):
    return name[len(unit) + 1:] if name.startswith(unit + ".") else name


def clock_pin_figure(args):
    if args.clock_pin_mw is not None:
        return args.clock_pin_mw, "given"
    if not args.flow_power_report:
        return None
    path = Path(args.flow_power_report)
    if not path.exists():
        fail(f"no flow power report {path}")
    text = path.read_text()
    match = re.search(r"^\s*register clock pins\s+([-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)(\s*mW)?\s*$", text, re.M)
    if not match:
        fail(f"{path}: no line 'register clock pins FIGURE'")
    if not match.group(2) and not re.search(r"\bFigures in mW\b", text):
        fail(f"{path}: the register clock-pin figure has no unit, and the report does not say it is in mW")
    return float(match.group(1)), path.name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="per-instance power table (tsv)")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist the table was computed on")
    parser.add_argument("--saif", required=True, help="workload activity on that netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--rtl-top", default="rtl/hsync.sv")
    parser.add_argument("--report-json", help="sign-off report.json of the same layout")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--saif-scope", help="instance path of the netlist's top in the SAIF")
    parser.add_argument("--clock-pin-mw", type=float, help="register clock-pin power, if measured elsewhere")
    parser.add_argument("--flow-power-report", help="the flow's power.rpt, read for the register clock-pin power")
    parser.add_argument("--report", help="report file; the units and clock network also go to stdout")
    args = parser.parse_args()

    start = time.monotonic()
    sys.setrecursionlimit(max(20000, sys.getrecursionlimit()))
    try:
        table = read_table(args.instances)
        masters = read_liberty(args.liberty)
        units = read_units(args.rtl_top)
        netlist = read_netlist(args.netlist)
        toggles, duration, scope = read_saif(args.saif, args.clock, args.saif_scope)
        report_json = json.load(open(args.report_json)) if args.report_json else None
        clock_pin = clock_pin_figure(args)

        design = Design(table, masters, netlist, toggles, units, args.clock)
        design.trace_clock()
        if design.net(args.clock) not in toggles:
            fail(f"{args.saif}: no activity for the clock {args.clock}")
        if not toggles[design.net(args.clock)]:
            fail(f"{args.saif}: the clock {args.clock} never toggles")
        design.assign_by_name()
        design.check_membership()
        design.assign_by_connectivity()
        design.clock_domains()
        lines = write_report(design, args, report_json, toggles, duration, scope, clock_pin)
    except BreakdownError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
        shown = text.split("\n4. Clock gates")[0]
        print(shown.rstrip())
        print(f"report in {args.report}, {time.monotonic() - start:.1f} s")
    else:
        print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
