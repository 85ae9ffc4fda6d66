#!/usr/bin/env python3
"""Writes the flop order of the scan view for the shift testbench: an include file that reads
the Q of every scan flop by its instance name, and the chain and position of each, in the same
order, as a plain list."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import CHAINS, read_report  # noqa: E402

COLUMNS = ["chain", "position", "flop", "cell", "pin", "net", "driver"]
NAME = re.compile(r"[^\s\\]+")


def read_view(path):
    lines = [line.split() for line in Path(path).read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    if not lines or lines[0] != COLUMNS:
        sys.exit(f"scan_order: {path} has no column line {' '.join(COLUMNS)}")
    rows = []
    for words in lines[1:]:
        if len(words) != len(COLUMNS) or not words[0].isdigit() or not words[1].isdigit() \
                or not NAME.fullmatch(words[2]):
            sys.exit(f"scan_order: unread line in {path}: {' '.join(words)}")
        rows.append((int(words[0]), int(words[1]), words[2]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="hsync_scan.txt")
    parser.add_argument("--report", required=True, help="stitching report, for the chain lengths")
    parser.add_argument("--include", required=True, help="include file for the testbench")
    parser.add_argument("--order", required=True, help="chain, position and flop, one a line")
    arguments = parser.parse_args()

    rows = read_view(arguments.view)
    report = read_report(arguments.report)

    # view against the stitching report
    failures = 0
    for chain in range(CHAINS):
        positions = [position for listed, position, _ in rows if listed == chain]
        length, first, last = report[chain]
        names = [name for listed, _, name in rows if listed == chain]
        good = positions == list(range(length)) and names[:1] == [first] and names[-1:] == [last]
        failures += not good
        print(f"{'PASS' if good else 'FAIL'} view chain {chain}: {len(positions)} flops, "
              f"{names[0] if names else '-'} to {names[-1] if names else '-'}; report {length}, "
              f"{first} to {last}")
    extra = sorted({chain for chain, _, _ in rows} - set(range(CHAINS)))
    if extra:
        failures += 1
        print(f"FAIL view chains: {', '.join(map(str, extra))} are not in the report")
    if failures:
        return 1

    # An escaped identifier ends at white space, so a blank must stand between the name and .Q.
    include = [f"// Q of every scan flop in the order of {Path(arguments.view).name}, "
               f"written by scripts/scan_order.py",
               f"localparam int FLOPS = {len(rows)};",
               "logic held [FLOPS];"]
    include += [f"assign held[{index}] = dut.\\{name} .Q;" for index, (_, _, name) in enumerate(rows)]
    Path(arguments.include).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.include).write_text("\n".join(include) + "\n")
    Path(arguments.order).write_text("".join(f"{chain} {position} {name}\n"
                                             for chain, position, name in rows))
    print(f"scan_order: {len(rows)} flops in {CHAINS} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
