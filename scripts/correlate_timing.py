#!/usr/bin/env python3
"""Flow slack against sign-off slack at the worst endpoints: setup at slow, hold at fast."""
import argparse
import csv
import sys
from pathlib import Path

# A gap is within the aim when it is under 30 ps or 5% of the data path's delay.
GAP_FLOOR_NS = 0.030
GAP_SHARE = 0.05


def read_flow(path):
    slacks = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            key = (row["side"], row["corner"], row["endpoint"])
            slacks[key] = (float(row["slack_ns"]), float(row["delay_ns"]))
    if not slacks:
        sys.exit(f"correlate_timing: no endpoints in {path}")
    return slacks


def read_signoff(folder, mode, corner, side):
    matches = sorted(Path(folder, "timing", mode).glob(f"{corner}_*/sta.tsv"))
    if len(matches) != 1:
        sys.exit(f"correlate_timing: expected one {corner} corner under {folder}/timing/{mode}, found {len(matches)}")
    slacks = {}
    for line in matches[0].read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) < 6:
            sys.exit(f"correlate_timing: unreadable line in {matches[0]}: {line}")
        endpoint, slack = fields[5], float(fields[4])
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        sys.exit(f"correlate_timing: no {side} slack in {matches[0]}")
    return matches[0].parent.name, slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="endpoint slacks of the flow (TSV)")
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--out", help="write the table here too")
    arguments = parser.parse_args()

    flow = read_flow(arguments.flow)
    lines = []
    outside = 0
    missing = 0
    for side, corner, check in (("max", "slow", "setup"), ("min", "fast", "hold")):
        corner_name, signoff = read_signoff(arguments.signoff, arguments.mode, corner, side)
        worst = sorted(signoff.items(), key=lambda item: item[1])[:arguments.count]
        lines.append(f"{check} at {corner_name}, mode {arguments.mode}: {len(worst)} worst endpoints by sign-off")
        lines.append(f"{'endpoint':60} {'sign-off':>9} {'flow':>9} {'gap':>8} {'delay':>7} {'aim':>6}")
        gaps = []
        for endpoint, signoff_slack in worst:
            entry = flow.get((side, corner, endpoint))
            if entry is None:
                lines.append(f"{endpoint[-60:]:60} {signoff_slack:9.3f} {'absent':>9}")
                missing += 1
                continue
            flow_slack, delay = entry
            gap = flow_slack - signoff_slack
            aim = max(GAP_FLOOR_NS, GAP_SHARE * delay)
            within = abs(gap) <= aim
            outside += not within
            gaps.append(gap)
            lines.append(f"{endpoint[-60:]:60} {signoff_slack:9.3f} {flow_slack:9.3f} {gap:8.3f} "
                         f"{delay:7.3f} {aim:6.3f}{'' if within else '  over'}")
        if gaps:
            lines.append(f"gap flow minus sign-off: mean {sum(gaps) / len(gaps):.3f}, "
                         f"least {min(gaps):.3f}, most {max(gaps):.3f} ns")
        lines.append("")
    lines.append(f"correlate_timing: {outside} endpoints over the aim, {missing} absent from the flow's list")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        Path(arguments.out).write_text(text)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
