#!/usr/bin/env python3
"""Summary and checks of the chip-grid IR runs of scripts/chip_grid_ir.tcl."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys
import textwrap

SUPPLY = 1.2


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_cases(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    for row in rows:
        for key in ("sources", "power_mw", "drop_mv", "drop_pct"):
            row[key] = float(row[key])
    return rows


# Each solve prints a "case" line, then PDNSim's report with its worst drop over all nodes.
def read_log(path):
    solves = []
    case = None
    array = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"crossing: (\d+) x (\d+) TopVia2 cuts of \S+ ohm, (\S+) ohm", line)
            if match:
                array = (int(match[1]) * int(match[2]), float(match[3]))
                continue
            match = re.match(r"case (\S+) (\S+) (VDD|VSS): (\d+) sources", line)
            if match:
                case = {"case": match[1], "model": match[2], "net": match[3]}
                continue
            match = re.match(r"Total power\s*: (\S+) W", line)
            if match and case is not None:
                case["power_mw"] = float(match[1]) * 1e3
                continue
            match = re.match(r"Worstcase IR drop: (\S+) V", line)
            if match and case is not None:
                case["drop_mv"] = float(match[1]) * 1e3
                solves.append(case)
                case = None
    return solves, array


def signoff_drops(report):
    drops = {}
    for item in report["checks"]["ir"]["items"]:
        match = re.match(r"drop/(\w+)$", item["name"])
        figure = re.search(r"([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
        if match and figure:
            drops[match[1]] = (float(figure[1]), figure[2], figure[3], figure[4])
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases")
    parser.add_argument("--log")
    parser.add_argument("--signoff", required=True, help="the sign-off run's report.json")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--report")
    parser.add_argument("--tolerance", type=float, default=0.1,
                        help="allowed relative difference from the sign-off drop")
    parser.add_argument("--spoil", metavar="FILE",
                        help="write a copy of the sign-off report with twice its drops and "
                             "another layout's hash, and stop")
    args = parser.parse_args()

    if args.spoil:
        with open(args.signoff) as stream:
            report = json.load(stream)
        for key in report["inputs"]:
            if key.endswith("final.def"):
                report["inputs"][key] = "0" * 64
        for item in report["checks"]["ir"]["items"]:
            item["text"] = re.sub(r"([\d.]+) mV", lambda match: f"{2 * float(match[1]):.3f} mV",
                                  item["text"])
        with open(args.spoil, "w") as stream:
            json.dump(report, stream, indent=1)
        return 0
    if None in (args.cases, args.log, args.def_file, args.report):
        parser.error("--cases, --log, --def and --report are needed")

    faults = []
    cases = read_cases(args.cases)
    solves, array = read_log(args.log)
    with open(args.signoff) as stream:
        report = json.load(stream)

    # The power table must belong to the DEF that sign-off read as the layout. An ECO's
    # sign-off also lists the DEF it started from.
    def_hash = sha256(args.def_file)
    signed = [value for key, value in report.get("inputs", {}).items()
              if os.path.realpath(key) == os.path.realpath(args.def_file)]
    if signed != [def_hash]:
        faults.append(f"{args.def_file} (sha256 {def_hash[:12]}) is not the layout that "
                      f"{args.signoff} signed off ({', '.join(hash[:12] for hash in signed) or 'none'})")

    # Each row against PDNSim's own report. Its worst counts every node, fill cells included,
    # and prints three digits, so a row may lie a little below it.
    if len(solves) != len(cases) or not cases:
        faults.append(f"{len(cases)} rows in {args.cases} and {len(solves)} IR reports in {args.log}")
    for row, solve in zip(cases, solves):
        name = f"{row['case']} {row['model']} {row['pitch_um']} {row['offset_um']} {row['net']}"
        if (row["case"], row["model"], row["net"]) != (solve["case"], solve["model"], solve["net"]):
            faults.append(f"{name}: the log's report is for {solve['case']} {solve['model']} {solve['net']}")
        if abs(solve.get("power_mw", 0) - row["power_mw"]) > 0.01 * row["power_mw"]:
            faults.append(f"{name}: PDNSim took {solve.get('power_mw', 0):.3f} mW, "
                          f"the table {row['power_mw']:.3f} mW")
        if not 0.95 * solve["drop_mv"] - 0.001 <= row["drop_mv"] <= 1.005 * solve["drop_mv"] + 0.001:
            faults.append(f"{name}: worst pin {row['drop_mv']:.4f} mV, PDNSim {solve['drop_mv']:.4f} mV")
        if row["drop_mv"] <= 0:
            faults.append(f"{name}: no drop")

    # cross-check: every strap fed along its length, as at sign-off
    signed_drops = signoff_drops(report)
    full = {row["net"]: row for row in cases if row["case"] == "full"}
    for net in ("VDD", "VSS"):
        if net not in signed_drops:
            faults.append(f"{args.signoff}: no drop/{net} figure")
        elif net in full:
            ours, theirs = full[net]["drop_mv"], signed_drops[net][0]
            if abs(ours - theirs) > args.tolerance * theirs:
                faults.append(f"full {net}: {ours:.3f} mV, sign-off {theirs:.3f} mV")
    grids = [row for row in cases if row["case"] == "grid"]
    if len(full) != 2 and grids:
        faults.append("the case with every strap fed was not run")

    lines = ["Static drop of hsync fed only at the crossings of a chip TopMetal2 grid", ""]
    power = cases[0]["power_mw"] if cases else 0
    lines.append(f"layout {args.def_file}, sha256 {def_hash[:12]}")
    lines.append(f"power {power:.3f} mW on the workload ({args.signoff}), typical corner, {SUPPLY} V")
    lines.append("")
    header = f"{'feed':34} {'model':6} {'VDD mV':>7} {'VSS mV':>7} {'worst mV':>8} {'worst %':>8}  worst pin"
    lines += [header, "-" * len(header)]

    def row_line(feed, model, rows):
        by_net = {net: max((row for row in rows if row["net"] == net), key=lambda row: row["drop_mv"])
                  for net in ("VDD", "VSS") if any(row["net"] == net for row in rows)}
        worst = max(by_net.values(), key=lambda row: row["drop_mv"])
        at = f"{worst['net']} {worst['instance']} ({float(worst['x_um']):.1f}, {float(worst['y_um']):.1f})"
        if worst["case"] == "grid":
            at += f", offset {float(worst['offset_um']):g} um"
        vdd = f"{by_net['VDD']['drop_mv']:.3f}" if "VDD" in by_net else "-"
        vss = f"{by_net['VSS']['drop_mv']:.3f}" if "VSS" in by_net else "-"
        return (f"{feed:34} {model:6} {vdd:>7} {vss:>7} {worst['drop_mv']:8.3f} "
                f"{worst['drop_pct']:8.4f}  {at}")

    if full:
        lines.append(row_line("every strap, whole length", "ideal", list(full.values())))
    if set(signed_drops) == {"VDD", "VSS"}:
        lines.append(f"{'sign-off ir, same feed':34} {'':6} {signed_drops['VDD'][0]:7.3f} "
                     f"{signed_drops['VSS'][0]:7.3f}")
    pitches = sorted({float(row["pitch_um"]) for row in grids})
    for pitch in pitches:
        for model in ("ideal", "vias"):
            rows = [row for row in grids if float(row["pitch_um"]) == pitch and row["model"] == model]
            if rows:
                feed = f"TM2 every {pitch:g} um, {float(rows[0]['width_um']):g} um wide"
                lines.append(row_line(feed, model, rows))
    given = [row for row in cases if row["case"] == "given"]
    if given:
        lines.append(row_line("given sources", "ideal", given))
    if grids:
        offsets = len({row["offset_um"] for row in grids if row["pitch_um"] == grids[0]["pitch_um"]})
        lines.append("")
        notes = (f"A grid has its VDD straps every pitch from the offset above the die's lower edge "
                 f"and its VSS straps half a pitch above them. Each line is the worst of {offsets} "
                 f"offsets. The ideal model holds every TopMetal1 node under a crossing at the "
                 f"supply.")
        if array:
            notes += (f" The vias model feeds one node of each crossing through its TopVia2 array "
                      f"({array[0]} cuts, {array[1]:.3f} ohm).")
        lines += textwrap.wrap(notes, 100)
    lines.append("")
    lines.append("PASS" if not faults else "FAIL")
    lines += [f"FAIL {fault}" for fault in faults]

    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
