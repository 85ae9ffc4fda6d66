#!/usr/bin/env python3
"""Writes a broken copy of a stitched netlist, for the scan shift check to fail on."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, chain_order  # noqa: E402

SCAN_INPUT = re.compile(r"\.SCD\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def scan_input(statement, inst):
    """The SCD connection as written, escape and all."""
    found = SCAN_INPUT.findall(statement)
    if len(found) != 1:
        sys.exit(f"scan_spoil: no single SCD pin on {inst.name}")
    return found[0]


def set_scan_input(statement, raw):
    return SCAN_INPUT.sub(lambda match: f".SCD({raw})", statement)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, required=True)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--cut", type=int, metavar="POSITION",
                       help="leave the scan input of the flop at this position open")
    group.add_argument("--swap", type=int, nargs=2, metavar="POSITION",
                       help="exchange the scan inputs of the flops at these two positions")
    group.add_argument("--reorder", type=int, nargs=2, metavar="POSITION",
                       help="put the flops at these two positions in each other's place, "
                            "which keeps the chain length")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    order, _ = chain_order(netlist, arguments.chain)
    positions = [arguments.cut] if arguments.cut is not None else arguments.swap or arguments.reorder
    if not order or max(positions) >= len(order):
        sys.exit(f"scan_spoil: chain {arguments.chain} has {len(order)} flops")

    # new statements by instance
    edits = {}
    if arguments.cut is not None:
        inst = order[arguments.cut]
        if scan_input(netlist.statement(inst.name), inst) == "":
            sys.exit(f"scan_spoil: the scan input of {inst.name} is open already")
        edits[inst.name] = set_scan_input(netlist.statement(inst.name), "")
        print(f"scan_spoil: chain {arguments.chain}, flop {arguments.cut} ({inst.name}): scan input cut")
    elif arguments.reorder:
        # The two flops and the flops after them trade scan inputs.
        early, late = sorted(arguments.reorder)
        if late - early < 2 or late + 1 >= len(order):
            sys.exit("scan_spoil: --reorder needs two positions apart by two or more, ahead of the last")
        for one, other in ((order[early], order[late]), (order[early + 1], order[late + 1])):
            one_raw = scan_input(netlist.statement(one.name), one)
            other_raw = scan_input(netlist.statement(other.name), other)
            edits[one.name] = set_scan_input(netlist.statement(one.name), other_raw)
            edits[other.name] = set_scan_input(netlist.statement(other.name), one_raw)
        print(f"scan_spoil: chain {arguments.chain}, flops {early} ({order[early].name}) and "
              f"{late} ({order[late].name}): places exchanged")
    else:
        first, second = (order[position] for position in arguments.swap)
        first_raw = scan_input(netlist.statement(first.name), first)
        second_raw = scan_input(netlist.statement(second.name), second)
        edits[first.name] = set_scan_input(netlist.statement(first.name), second_raw)
        edits[second.name] = set_scan_input(netlist.statement(second.name), first_raw)
        print(f"scan_spoil: chain {arguments.chain}, flops {arguments.swap[0]} ({first.name}) and "
              f"{arguments.swap[1]} ({second.name}): scan inputs exchanged")

    # splice, from the end so that the spans stay valid
    text = netlist.text
    for name in sorted(edits, key=lambda name: netlist.instances[name].span[0], reverse=True):
        start, end = netlist.instances[name].span
        text = text[:start] + edits[name] + text[end:]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)

    if arguments.reorder:
        early, late = sorted(arguments.reorder)
        wanted = [inst.name for inst in order]
        wanted[early], wanted[late] = wanted[late], wanted[early]
        spoiled, ending = chain_order(Netlist(arguments.out), arguments.chain)
        if [inst.name for inst in spoiled] != wanted or ending != f"scan_out[{arguments.chain}]":
            sys.exit(f"scan_spoil: chain {arguments.chain} of {arguments.out} is not the reordered chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
