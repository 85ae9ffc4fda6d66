"""Reader for the flat gate-level netlists that the layout flow writes, and for cell LEF."""
import re
from pathlib import Path

STATEMENT = re.compile(r"[^;]*;")
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = {"module", "endmodule", "wire", "input", "output", "inout", "assign", "reg"}


def net_name(text):
    """A net as the flow names it elsewhere: no escape, no trailing blank."""
    return text.strip().lstrip("\\").strip()


def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",") if part.strip()]
    return [net_name(text)] if text else []


class Instance:
    def __init__(self, master, name, pins, span):
        self.master = master
        self.name = name
        self.pins = pins
        self.span = span


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        # comments blanked to the same length, which keeps the spans of statements
        self.text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: " " * len(match.group(0)),
                           self.path.read_text(), flags=re.S)
        self.instances = {}
        self.ports = {}
        for match in STATEMENT.finditer(self.text):
            statement = match.group(0)
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                declaration = re.match(r"\s*(input|output)\s*(\[\d+:\d+\])?\s*(\S+)\s*;", statement)
                if declaration:
                    self.add_port(*declaration.groups())
                continue
            if words[0] in KEYWORDS:
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise SystemExit(f"netlist: unread statement in {path}: {' '.join(statement.split())[:120]}")
            master, name, body = instance.groups()
            pins = {pin: split_bus(nets) for pin, nets in PIN.findall(body)}
            self.instances[net_name(name)] = Instance(master, net_name(name), pins, match.span())

    def add_port(self, direction, width, name):
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                self.ports[f"{name}[{bit}]"] = direction
        else:
            self.ports[name] = direction

    def statement(self, name):
        start, end = self.instances[name].span
        return self.text[start:end]


def chain_order(netlist, chain):
    """Flops of one chain in shift order, followed from scan_in through buffers and inverters,
    and how the chain ends: on its scan_out port, open, in a fork, in a loop or inverted.
    Repair after the clock tree can put an inverter pair into a scan connection."""
    if not hasattr(netlist, "scan_loads"):
        netlist.scan_loads = {}
        for inst in netlist.instances.values():
            for pin, nets in inst.pins.items():
                if pin in ("A", "SCD"):
                    for net in nets:
                        netlist.scan_loads.setdefault(net, []).append((inst, pin))

    def follow(net):
        pending, flops, ends, seen = [(net, False)], {}, set(), set()
        while pending:
            net, inverted = pending.pop()
            if (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            if net == f"scan_out[{chain}]":
                ends.add(inverted)
            for inst, pin in netlist.scan_loads.get(net, []):
                if pin == "SCD":
                    flops.setdefault(inst.name, (inst, set()))[1].add(inverted)
                elif inst.master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                    pending.extend((output, inverted) for output in inst.pins.get("X", []))
                elif inst.master.startswith("sg13g2_inv_"):
                    pending.extend((output, not inverted) for output in inst.pins.get("Y", []))
        return list(flops.values()), ends

    order = []
    seen = set()
    flops, ends = follow(f"scan_in[{chain}]")
    while len(flops) == 1 and flops[0][0].name not in seen and flops[0][1] == {False}:
        flop = flops[0][0]
        order.append(flop)
        seen.add(flop.name)
        flops, ends = follow(flop.pins["Q"][0]) if flop.pins.get("Q") else ([], set())
    if len(flops) > 1:
        ending = "fork"
    elif flops and flops[0][0].name in seen:
        ending = "loop"
    elif flops:
        ending = f"inverted ahead of {flops[0][0].name}"
    elif ends == {False} and order:
        ending = f"scan_out[{chain}]"
    elif ends:
        ending = f"inverted ahead of scan_out[{chain}]"
    else:
        ending = "open"
    return order, ending


def read_lef(paths):
    """Size and pin directions of each macro in the LEF files."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[re.sub(r"\[\d+\]$", "", pin.group(1))] = direction.group(1) if direction else "INPUT"
            cells[match.group(1)] = {
                "area": float(size.group(1)) * float(size.group(2)) if size else 0.0,
                "pins": pins,
            }
    return cells
