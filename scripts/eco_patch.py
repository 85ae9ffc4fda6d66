"""Netlist patch of a functional ECO: the gates that the base layout needs to take on a new
netlist.

Both designs are simulated over the same random patterns. Register, clock-gate and macro
outputs and ports are the leaves, and a leaf's pattern follows from its name. A register or
macro input of the new netlist whose values differ from the base's has changed. Its cone in the
new netlist is copied into the base down to registers and ports, and with --reuse it stops at a
base net of the same values that is not nearly constant. Buffers of the new netlist are left out,
since the layout repairs the copy. The old cones are left to the sweep of the layout script.
"""
import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, read_lef  # noqa: E402

SEQUENTIAL_PINS = {"CLK", "GATE", "A_CLK"}
SKIPPED_PORTS = re.compile(r"^scan_out")


def canonical(name):
    return name.replace("\\", "").strip()


def function_of(master):
    return re.sub(r"_\d+$", "", master)


class Design:
    """Cells and nets of one netlist, by canonical name, with each net's driver."""

    def __init__(self, cells):
        self.cells = cells
        self.instances = {}
        self.pins = {}
        self.raw_names = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.ports = {}
        self.raw_net_names = {}

    def add_instance(self, name, master, raw=None):
        self.instances[canonical(name)] = master
        self.pins[canonical(name)] = {}
        self.raw_names[canonical(name)] = raw if raw is not None else name

    def connect(self, instance, pin, net, direction):
        self.raw_net_names[canonical(net)] = net
        instance, net = canonical(instance), canonical(net)
        self.pins[instance][pin] = net
        if direction == "OUTPUT":
            if net in self.drivers:
                raise SystemExit(f"eco_patch: net {net} has two drivers")
            self.drivers[net] = ("cell", instance, pin)
        else:
            self.loads[net].append((instance, pin))

    def add_port(self, name, direction, net):
        self.raw_net_names[canonical(net)] = net
        self.ports[canonical(name)] = (direction, canonical(net))
        if direction == "INPUT":
            self.drivers[canonical(net)] = ("port", canonical(name), None)

    def kind(self, instance):
        master = self.instances[instance]
        if master.startswith("RM_") or SEQUENTIAL_PINS & set(self.cells[master]["pins"]):
            return "sequential"
        function = function_of(master)
        if function in ("sg13g2_tielo", "sg13g2_tiehi"):
            return "tie"
        if function.startswith("sg13g2_buf") or function.startswith("sg13g2_dlygate"):
            return "buffer"
        if function == "sg13g2_inv":
            return "inverter"
        if function == "sg13g2_antennanp":
            return "antenna"
        return "logic"

    def input_pins(self, instance):
        directions = self.cells[self.instances[instance]]["pins"]
        return {pin: net for pin, net in self.pins[instance].items()
                if directions.get(re.sub(r"\[\d+\]$", "", pin)) == "INPUT"}


def read_dump(path, cells):
    """The base layout's connectivity, as the layout script writes it."""
    design = Design(cells)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "I" and len(fields) == 3:
            design.add_instance(fields[1], fields[2], raw=fields[1])
        elif fields[0] == "P" and len(fields) == 5:
            design.connect(fields[1], fields[2], fields[4], fields[3])
        elif fields[0] == "B" and len(fields) == 4:
            design.add_port(fields[1], fields[2], fields[3])
        else:
            raise SystemExit(f"eco_patch: unread line {number} of {path}: {line[:80]}")
    return design


def read_verilog(path, cells):
    netlist = Netlist(path)
    design = Design(cells)
    for name, direction in netlist.ports.items():
        design.add_port(name, direction.upper(), name)
    for name, instance in netlist.instances.items():
        if instance.master not in cells:
            raise SystemExit(f"eco_patch: {name} is of {instance.master}, which no LEF holds")
        design.add_instance(name, instance.master)
        directions = cells[instance.master]["pins"]
        for pin, nets in instance.pins.items():
            if pin not in directions:
                raise SystemExit(f"eco_patch: {instance.master} has no pin {pin}")
            for index, net in enumerate(nets):
                bit = f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else pin
                if net and not net.startswith("1'b"):
                    design.connect(name, bit, net, directions[pin])
                elif net.startswith("1'b"):
                    raise SystemExit(f"eco_patch: constant on {name}/{bit}; the netlist must use ties")
    return design


def read_functions(path):
    """Each combinational cell's output pin and its function, from Liberty, as Python code."""
    text = Path(path).read_text()
    functions = {}
    for cell in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M):
        start = cell.end()
        following = re.compile(r'^\s*cell\s*\(', re.M).search(text, start)
        body = text[start:following.start() if following else len(text)]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\bdirection\s*:\s*"?(\w+)"?\s*;'
                               r'(.*?)(?=\bpin\s*\(|\Z)', body, re.S):
            if pin.group(3) != "output":
                continue
            function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2) + pin.group(4))
            if function:
                code = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                code = "-1" if code.strip() == "1" else code
                functions[cell.group(1)] = (pin.group(1), compile(code, cell.group(1), "eval"))
    return functions


class Signatures:
    """Values of every net over the same random patterns in both designs. Register, clock-gate
    and macro outputs, ports and open nets are the leaves, and a leaf's pattern follows from its
    name, so a leaf of one name has one pattern in both designs."""

    def __init__(self, functions, width, seed):
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed

    def leaf(self, name):
        value = 0
        block = 0
        while block * 256 < self.width:
            digest = hashlib.sha256(f"{self.seed}:{name}:{block}".encode()).digest()
            value |= int.from_bytes(digest, "little") << (block * 256)
            block += 1
        return value & self.mask

    def of_net(self, design, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = design.drivers.get(current)
            if driver is None:
                memo[current] = self.leaf("open:" + current)
                stack.pop()
                continue
            if driver[0] == "port":
                memo[current] = self.leaf("port:" + driver[1])
                stack.pop()
                continue
            instance, pin = driver[1], driver[2]
            if design.kind(instance) == "sequential":
                memo[current] = self.leaf(f"output:{instance}/{pin}")
                stack.pop()
                continue
            inputs = design.input_pins(instance)
            pending = [source for source in inputs.values() if source not in memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            master = design.instances[instance]
            if master not in self.functions:
                raise SystemExit(f"eco_patch: no function of {master} in the Liberty file")
            values = {name: memo[source] for name, source in inputs.items()}
            memo[current] = eval(self.functions[master][1], {}, values) & self.mask
        return memo[net]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="connectivity of the base layout")
    parser.add_argument("--new", required=True, help="netlist of the new RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--reuse", action="store_true")
    parser.add_argument("--patch", required=True, help="edits for the layout script")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_lef(arguments.lef)
    base = read_dump(arguments.base, cells)
    new = read_verilog(arguments.new, cells)
    signatures = Signatures(read_functions(arguments.liberty), arguments.patterns, 1)
    base_values, new_values = {}, {}

    # changed inputs of registers, clock gates and macros
    changed = []
    for instance in sorted(new.instances):
        if new.kind(instance) != "sequential":
            continue
        if instance not in base.instances:
            raise SystemExit(f"eco_patch: register {instance} is not in the base; the patch adds none")
        for pin, net in sorted(new.input_pins(instance).items()):
            base_net = base.pins[instance].get(pin)
            if base_net is None:
                raise SystemExit(f"eco_patch: {instance}/{pin} is open in the base")
            if signatures.of_net(new, net, new_values) != signatures.of_net(base, base_net, base_values):
                changed.append((instance, pin, net, base_net))
    for port, (direction, net) in sorted(new.ports.items()):
        if direction != "OUTPUT" or SKIPPED_PORTS.match(port):
            continue
        base_net = base.ports[port][1]
        if signatures.of_net(new, net, new_values) != signatures.of_net(base, base_net, base_values):
            raise SystemExit(f"eco_patch: output port {port} changed; the patch rewires no ports")

    # base nets by value, for reuse
    base_by_value = {}
    if arguments.reuse:
        for net in sorted(base.drivers):
            value = signatures.of_net(base, net, base_values)
            ones = bin(value).count("1")
            if 0.05 * arguments.patterns < ones < 0.95 * arguments.patterns:
                base_by_value.setdefault(value, net)

    # the new netlist's cones, copied down to registers and ports
    edits = []
    made = {}
    count = 0

    def leaf_net(current):
        driver = new.drivers.get(current)
        if driver is None:
            raise SystemExit(f"eco_patch: net {current} of the new netlist is open")
        if driver[0] == "port":
            port_net = base.ports[driver[1]][1]
            loads = base.loads.get(port_net, [])
            if len(loads) == 1 and base.kind(loads[0][0]) == "buffer":
                buffer_output = [net for net, source in base.drivers.items()
                                 if source[0] == "cell" and source[1] == loads[0][0]]
                return buffer_output[0]
            return port_net
        if new.kind(driver[1]) == "sequential":
            return base.pins[driver[1]][driver[2]]
        return None

    def build(net):
        nonlocal count
        stack = [net]
        while stack:
            current = stack[-1]
            if current in made:
                stack.pop()
                continue
            source_net = leaf_net(current)
            if source_net is None and base_by_value:
                value = signatures.of_net(new, current, new_values)
                source_net = base_by_value.get(value)
            if source_net is not None:
                made[current] = source_net
                stack.pop()
                continue
            instance = new.drivers[current][1]
            inputs = new.input_pins(instance)
            pending = [source for source in inputs.values() if source not in made]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            if new.kind(instance) == "buffer":
                made[current] = made[next(iter(inputs.values()))]
                continue
            count += 1
            name = f"{arguments.prefix}{count}"
            output = f"{arguments.prefix}net_{count}"
            edits.append(("cell", name, new.instances[instance], instance))
            edits.append(("net", output))
            edits.append(("connect", name, new.drivers[current][2], output))
            for pin, source in sorted(inputs.items()):
                edits.append(("connect", name, pin, made[source]))
            made[current] = output
        return made[net]

    for instance, pin, net, base_net in changed:
        edits.append(("reconnect", base.raw_names[instance], pin, build(net)))

    with open(arguments.patch, "w") as out:
        for edit in edits:
            if edit[0] == "cell":
                out.write(f"cell\t{edit[1]}\t{edit[2]}\n")
            elif edit[0] == "net":
                out.write(f"net\t{edit[1]}\n")
            else:
                out.write(f"{edit[0]}\t{edit[1]}\t{edit[2]}\t{raw_net(base, edit[3])}\n")

    with open(arguments.report, "w") as out:
        out.write(f"base cells                    {len(base.instances)}\n")
        out.write(f"new netlist cells             {len(new.instances)}\n")
        out.write(f"random patterns               {arguments.patterns}\n")
        out.write(f"changed register inputs       {len(changed)}\n")
        out.write(f"gates to add                  {count}\n")
        out.write("\nregister input               old net -> new net\n")
        for instance, pin, net, base_net in changed:
            out.write(f"{instance}/{pin}  {base_net} -> {made[net]}\n")
        out.write("\ngates to add, with the cell of the new netlist they copy\n")
        for edit in edits:
            if edit[0] == "cell":
                out.write(f"{edit[1]}  {edit[2]}  {edit[3]}\n")
    print(f"eco_patch: {len(changed)} register inputs changed, {count} gates to add")


def raw_net(base, net):
    """The base database's own name of a net it holds; new nets keep their plain names."""
    return base.raw_net_names.get(net, net)


if __name__ == "__main__":
    main()
