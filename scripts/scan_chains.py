#!/usr/bin/env python3
"""Compares the scan chains of a stitched netlist with the stitching report, and writes the
chain lengths of the report as plusargs for the shift testbench."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, chain_order  # noqa: E402

CHAINS = 8


def read_report(path):
    text = Path(path).read_text()
    total = re.search(r"(\d+) flops in (\d+) chains", text)
    rows = re.findall(r"^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$", text, re.M)
    chains = {int(chain): (int(length), first.replace("\\", ""), last.replace("\\", ""))
              for chain, length, first, last in rows}
    if not total or sorted(chains) != list(range(CHAINS)):
        sys.exit(f"scan_chains: {path} has no table of {CHAINS} chains")
    if sum(length for length, _, _ in chains.values()) != int(total.group(1)):
        sys.exit(f"scan_chains: the lengths in {path} do not add up to {total.group(1)} flops")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist")
    parser.add_argument("--report", required=True)
    parser.add_argument("--plusargs", required=True, help="file for the lengths, one plusarg a line")
    parser.add_argument("--lengths-only", action="store_true", help="write the plusargs and compare nothing")
    arguments = parser.parse_args()
    if not arguments.netlist and not arguments.lengths_only:
        parser.error("--netlist is needed for the comparison")

    report = read_report(arguments.report)
    Path(arguments.plusargs).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.plusargs).write_text(
        "".join(f"+length{chain}={report[chain][0]}\n" for chain in range(CHAINS)))
    if arguments.lengths_only:
        return 0

    netlist = Netlist(arguments.netlist)
    failures = 0
    for chain in range(CHAINS):
        length, first, last = report[chain]
        order, ending = chain_order(netlist, chain)
        traced = (len(order), order[0].name if order else "-", order[-1].name if order else "-")
        good = traced == (length, first, last) and ending == f"scan_out[{chain}]"
        failures += not good
        print(f"{'PASS' if good else 'FAIL'} chain {chain}: netlist {traced[0]} flops, "
              f"{traced[1]} to {traced[2]}, ends {ending}; report {length}, {first} to {last}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
