#!/usr/bin/env python3
"""Top of the gate testbench on a gate-level netlist: the netlist drives every port, and the outputs
of two of the parser's registers, found by instance name, stand in for dut.u_input, where the
testbench reads its stimulus guard."""
import argparse
import re
import sys
from pathlib import Path

# registers of the parser that the guard reads, by their RTL names
PROBED = ("in_packet", "s0_valid")
PROBE_SCOPE = "u_input"


def probe_net(netlist, top, register):
    """The net on the Q pin of the one flip-flop whose instance name is the register's RTL name
    with the suffix that synthesis adds, such as \\u_input.in_packet$_DFFE_PP0P_."""
    name = re.escape(f"\\{PROBE_SCOPE}.{register}$")
    instances = list(re.finditer(rf"^\s*(\w+)\s+({name}\S*)\s*\((.*?)\);", netlist, re.M | re.S))
    if len(instances) != 1:
        sys.exit(f"gate_netlist_top: {len(instances)} instances named \\{PROBE_SCOPE}.{register}$... "
                 f"in {top}, not one")
    cell, instance, pins = instances[0].groups()
    output = re.search(r"\.Q\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", pins)
    if not output:
        sys.exit(f"gate_netlist_top: {instance} ({cell}) has no net on a pin Q")
    return instance, cell, output.group(1).strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gate-level netlist with the top module")
    parser.add_argument("--top", default="hsync", help="top module of the netlist")
    parser.add_argument("--out", required=True, help="folder for the two files")
    parser.add_argument("--spoil-output", metavar="PORT",
                        help="hold this one-bit output low in the top instead of taking the netlist's")
    parser.add_argument("--spoil-probe", metavar="REGISTER", choices=PROBED,
                        help="give the testbench 0 for this register instead of its flip-flop's output")
    arguments = parser.parse_args()
    out = Path(arguments.out)

    top = arguments.top
    netlist = Path(arguments.netlist).read_text()
    tops = re.findall(rf"^module\s+{top}\s*\(", netlist, re.M)
    if len(tops) != 1:
        sys.exit(f"gate_netlist_top: {len(tops)} modules {top} in {arguments.netlist}")
    header = re.search(rf"^module\s+{top}\s*\((.*?)\);\s*\n(.*?)\n\s*\n", netlist, re.M | re.S)
    if not header:
        sys.exit(f"gate_netlist_top: the header of {top} in {arguments.netlist} was not read")
    ports = [name.strip() for name in header.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", header.group(2), re.M)
    directions = {name: (direction, width or "") for direction, width, name in declarations}
    if sorted(directions) != sorted(ports):
        sys.exit(f"gate_netlist_top: the port list and the declarations of {top} differ")
    body = netlist[header.start():]
    body = body[:re.search(r"^endmodule", body, re.M).start()]

    probes = {register: probe_net(body, top, register) for register in PROBED}

    outputs = [name for name in ports if directions[name][0] == "output"]
    spoiled = arguments.spoil_output
    if spoiled and (spoiled not in outputs or directions[spoiled][1]):
        sys.exit(f"gate_netlist_top: {spoiled} is no one-bit output of {top}")

    out.mkdir(parents=True, exist_ok=True)
    (out / f"{top}_layout.v").write_text(re.sub(rf"^module\s+{top}\s*\(", f"module {top}_layout (", netlist,
                                                count=1, flags=re.M))

    connections = [f".{name}()" if name == spoiled else f".{name}({name})" for name in ports]
    taps = []
    for register, (instance, cell, net) in probes.items():
        source = "1'b0" if register == arguments.spoil_probe else f"layout.{net} "
        taps.append(f".{register}({source})")
    lines = [f"// Written by scripts/gate_netlist_top.py from {arguments.netlist}"]
    lines += [f"// {register}: Q of {instance} ({cell})" for register, (instance, cell, net) in probes.items()]
    lines += [f"module hsync_input_probe ({', '.join(f'input {register}' for register in PROBED)});",
              "endmodule",
              "",
              f"module {top} ({', '.join(ports)});"]
    lines += [f"  {directions[name][0]} {directions[name][1]}{name};" for name in ports]
    lines += ["",
              f"  {top}_layout layout (" + ", ".join(connections) + ");",
              "",
              f"  hsync_input_probe {PROBE_SCOPE} (" + ", ".join(taps) + ");"]
    if spoiled:
        lines += ["", f"  assign {spoiled} = 1'b0;"]
    lines += ["endmodule",
              ""]
    (out / f"{top}_gate_top.sv").write_text("\n".join(lines))

    found = "; ".join(f"{register} from {instance}" for register, (instance, cell, net) in probes.items())
    print(f"gate_netlist_top: {len(ports)} ports, {len(outputs)} outputs from the netlist; {found}"
          + (f"; {spoiled} held low" if spoiled else "")
          + (f"; {arguments.spoil_probe} read as 0" if arguments.spoil_probe else "")
          + f"; written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
