#!/usr/bin/env python3
"""Top of the gate testbench on a gate-level netlist: the netlist drives every port, and a copy of
the RTL beside it gives the swap engine's call-off, which the testbench reads as a stimulus guard
through dut.u_swap."""
import argparse
import re
import sys
from pathlib import Path

PROBED = ("packet_abort", "advance")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gate-level netlist with the top module")
    parser.add_argument("--top", default="hsync", help="top module of the netlist and the RTL")
    parser.add_argument("--rtl-top", required=True, help="the RTL's top module file")
    parser.add_argument("--out", required=True, help="folder for the three files")
    parser.add_argument("--spoil-output", metavar="PORT",
                        help="hold this one-bit output low in the top instead of taking the netlist's")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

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
    (out / f"{top}_layout.v").write_text(re.sub(rf"^module\s+{top}\s*\(", f"module {top}_layout (", netlist,
                                                count=1, flags=re.M))

    rtl = Path(arguments.rtl_top).read_text()
    if len(re.findall(rf"^module\s+{top}\b", rtl, re.M)) != 1:
        sys.exit(f"gate_netlist_top: no single module {top} in {arguments.rtl_top}")
    swap = Path(arguments.rtl_top).with_name("hsync_swap.sv").read_text()
    for name in PROBED:
        if not re.search(rf"\b{name}\b", swap):
            sys.exit(f"gate_netlist_top: hsync_swap has no signal {name}")
    (out / f"{top}_shadow.sv").write_text(re.sub(rf"^module\s+{top}\b", f"module {top}_shadow", rtl,
                                                 count=1, flags=re.M))

    outputs = [name for name in ports if directions[name][0] == "output"]
    spoiled = arguments.spoil_output
    if spoiled and (spoiled not in outputs or directions[spoiled][1]):
        sys.exit(f"gate_netlist_top: {spoiled} is no one-bit output of {top}")
    connections = [f".{name}()" if name == spoiled else f".{name}({name})" for name in ports]
    lines = [f"// Written by scripts/gate_netlist_top.py from {arguments.netlist} and {arguments.rtl_top}",
             "module hsync_swap_probe (input packet_abort, input advance);",
             "endmodule",
             "",
             f"module {top} ({', '.join(ports)});"]
    lines += [f"  {directions[name][0]} {directions[name][1]}{name};" for name in ports]
    lines += ["",
              f"  {top}_layout layout (" + ", ".join(connections) + ");",
              "",
              f"  {top}_shadow shadow (.*, " + ", ".join(f".{name}()" for name in outputs) + ");",
              "",
              "  hsync_swap_probe u_swap (" + ", ".join(f".{name}(shadow.u_swap.{name})" for name in PROBED) + ");"]
    if spoiled:
        lines += ["", f"  assign {spoiled} = 1'b0;"]
    lines += ["endmodule",
              ""]
    (out / f"{top}_gate_top.sv").write_text("\n".join(lines))
    print(f"gate_netlist_top: {len(ports)} ports, {len(outputs)} outputs from the netlist; "
          f"{', '.join(PROBED)} from the RTL copy" + (f"; {spoiled} held low" if spoiled else "")
          + f"; written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
