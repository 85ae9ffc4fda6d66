#!/usr/bin/env python3
"""Compares the timing arcs of two Liberty views of the block, arc by arc, and lists each arc
whose tables differ by more than a tolerance."""
import argparse
import re
import sys

PIN = re.compile(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", re.M)


def blocks(text, start):
    """The text of the brace block that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position], position
    sys.exit("compare_liberty: unbalanced braces")


def arcs(path):
    text = open(path).read()
    found = {}
    pins = 0
    for match in PIN.finditer(text):
        pins += 1
        pin = match.group(1)
        body, _ = blocks(text, match.start())
        position = 0
        while True:
            timing = re.search(r"\btiming\s*\(\s*\)\s*\{", body[position:])
            if not timing:
                break
            group, end = blocks(body, position + timing.start())
            position = end + 1
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?", group)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)\"?", group)
            sense = re.search(r"timing_sense\s*:\s*\"?([^\";]+)\"?", group)
            key_base = (pin, related.group(1) if related else "-", kind.group(1) if kind else "combinational",
                        sense.group(1) if sense else "-")
            for table in re.finditer(r"\b(\w+)\s*\(\s*\"?[\w]*\"?\s*\)\s*\{", group):
                name = table.group(1)
                if name in ("timing",):
                    continue
                table_body, _ = blocks(group, table.start())
                values = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S)
                if not values:
                    continue
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                                                                 values.group(1))]
                found[key_base + (name,)] = numbers
    if pins == 0:
        sys.exit(f"compare_liberty: no pin in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="Liberty view of the earlier layout")
    parser.add_argument("--after", required=True, help="Liberty view of the changed layout")
    parser.add_argument("--tolerance", type=float, default=0.001, help="ns or pF; default 0.001")
    arguments = parser.parse_args()

    before = arcs(arguments.before)
    after = arcs(arguments.after)
    missing = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    moved = []
    for key in sorted(set(before) & set(after)):
        if len(before[key]) != len(after[key]):
            moved.append((key, float("inf")))
            continue
        difference = max((abs(a - b) for a, b in zip(before[key], after[key])), default=0.0)
        if difference > arguments.tolerance:
            moved.append((key, difference))

    print(f"{len(before)} tables before, {len(after)} after; {len(missing)} missing, {len(added)} added, "
          f"{len(moved)} differ by more than {arguments.tolerance}")
    for key in missing:
        print("missing", " ".join(key))
    for key in added:
        print("added", " ".join(key))
    for key, difference in moved:
        print(f"differs {difference:.4f}", " ".join(key))
    return 1 if missing or added else 0


if __name__ == "__main__":
    sys.exit(main())
