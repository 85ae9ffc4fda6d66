#!/usr/bin/env python3
"""Worst path of each named class in a timing report of flow/report_timing.tcl, with its depth."""

import argparse
import re
import sys

SECTION = re.compile(r"^=== (\S+): (.*)$")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)")
# an output pin of the data path: fanout, cap, slew, delay, time, edge, pin, cell
STAGE = re.compile(r"^\s+\d+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[v^]\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")


def sections(lines):
    name = None
    body = []
    for line in lines:
        match = SECTION.match(line)
        if match:
            if name:
                yield name, body
            name = match.group(1)
            body = []
        elif name:
            body.append(line)
    if name:
        yield name, body


def worst_path(body):
    """The first path of a section. Its data path runs from the startpoint's own line, after any
    clock network stages, to the data arrival time."""
    path = {"start": None, "end": None, "slack": None, "stages": []}
    state = "clock"
    for line in body:
        if line.startswith("nothing matches"):
            raise ValueError(line.strip())
        match = POINT.match(line)
        if match:
            path["start" if match.group(1) == "Startpoint" else "end"] = match.group(2)
            continue
        if "data arrival time" in line and state == "data":
            state = "done"
            continue
        if state == "clock" and path["start"] and (f" {path['start']}/" in line or f" {path['start']} (" in line):
            state = "data"
        match = STAGE.match(line)
        if match and state == "data":
            path["stages"].append(match.group(2))
            continue
        match = SLACK.match(line)
        if match and path["slack"] is None:
            path["slack"] = float(match.group(1))
    if path["slack"] is None or not path["stages"]:
        raise ValueError("no complete path")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--classes", nargs="+", required=True)
    args = parser.parse_args()

    with open(args.report) as handle:
        found = dict(sections(handle.read().splitlines()))
    failed = False
    print(f"{'class':<14} {'slack':>7} {'depth':>5} {'logic':>5}  startpoint -> endpoint")
    for name in args.classes:
        if name not in found:
            print(f"{name:<14} FAULT: no section in {args.report}")
            failed = True
            continue
        try:
            path = worst_path(found[name])
        except ValueError as error:
            print(f"{name:<14} FAULT: {error}")
            failed = True
            continue
        # the launching register's output is the first stage
        cells = path["stages"][1:]
        logic = [cell for cell in cells if not BUFFER.match(cell)]
        print(f"{name:<14} {path['slack']:7.3f} {len(cells):5d} {len(logic):5d}  {path['start']} -> {path['end']}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
