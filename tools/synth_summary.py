#!/usr/bin/env python3
"""Cell and area summary of gatesyn's flat cell report, with buffers and ties counted apart."""
import re
import sys


def main():
    cells_report, results_report = sys.argv[1:3]
    top = sys.argv[3] if len(sys.argv) > 3 else "hsync"
    rows = []
    for line in open(cells_report):
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if match and match.group(3).startswith(("sg13g2_", "RM_")):
            rows.append((match.group(3), int(match.group(1)), float(match.group(2))))
    if not rows:
        sys.exit(f"synth_summary: no cells in {cells_report}")

    groups = {"macros": [0, 0.0], "registers": [0, 0.0], "clock gates": [0, 0.0],
              "buffers": [0, 0.0], "ties": [0, 0.0], "logic": [0, 0.0]}
    for name, count, area in rows:
        if name.startswith("RM_"):
            group = "macros"
        elif re.match(r"sg13g2_s?dfrbpq?_\d", name):
            group = "registers"
        elif "gcp" in name:
            group = "clock gates"
        elif name.startswith("sg13g2_buf_"):
            group = "buffers"
        elif name.startswith("sg13g2_tie"):
            group = "ties"
        else:
            group = "logic"
        groups[group][0] += count
        groups[group][1] += area

    cells = sum(groups[g][0] for g in groups if g != "macros")
    area = sum(groups[g][1] for g in groups if g != "macros")
    print(f"Synthesized netlist of {top}")
    print()
    print(f"{'group':<36}{'cells':>10}{'area (um2)':>14}")
    for group, (count, group_area) in groups.items():
        print(f"{group:<36}{count:>10}{group_area:>14.0f}")
    print(f"{'standard cells':<36}{cells:>10}{area:>14.0f}")
    unbuffered = cells - groups["buffers"][0] - groups["ties"][0]
    unbuffered_area = area - groups["buffers"][1] - groups["ties"][1]
    print(f"{'standard cells, buffers and ties aside':<36}{unbuffered:>10}{unbuffered_area:>14.0f}")
    print()
    for line in open(results_report):
        if line.startswith(("worst slack", "total negative slack")):
            print(line.rstrip())


if __name__ == "__main__":
    main()
