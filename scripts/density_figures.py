#!/usr/bin/env python3
"""Density by layer from a sign-off run of the kit's density rules on the final layout. The run
must fail on the TopMetal2 minimum (TM2.c) and on nothing else: the block leaves TopMetal2 to the
chip, whose density run covers it."""
import argparse
import copy
import json
import re
import sys
from pathlib import Path

EXPECTED_FAILURES = {"rule/TM2.c"}
LAYERS = ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
LINE = re.compile(r"(\w+)\s+Density % = ([0-9.]+)%\s+\[Min = ([0-9.]+)%(?:,\s+Max = ([0-9.]+)%)?\]")


def read_report(path):
    report = json.load(open(path))
    checks = dict(report["checks"])
    if "drc" not in checks:
        sys.exit(f"density: no drc check in {path}")
    return report, checks["drc"]


def judge(drc, log_path):
    faults = []
    if not any(item["name"] == "deck" and "density" in item["text"] for item in drc["items"]):
        faults.append("the run did not name the density rules among its decks")
    failed = {item["name"] for item in drc["items"] if item["status"] != "pass"}
    for name in sorted(failed - EXPECTED_FAILURES):
        faults.append(f"{name} failed, where only {' '.join(sorted(EXPECTED_FAILURES))} may")
    for name in sorted(EXPECTED_FAILURES - failed):
        faults.append(f"{name} did not fail: TopMetal2 should hold no shapes of the block")
    densities = {}
    for match in LINE.finditer(Path(log_path).read_text()):
        layer, value, low, high = match.groups()
        densities[layer] = (float(value), float(low), float(high) if high else None)
    for layer in LAYERS:
        if layer not in densities and layer != "TopMetal2":
            faults.append(f"no density of {layer} in {log_path}")
    return faults, densities


def spoil(report, out_dir):
    """Two spoiled copies: another rule failing, and TM2.c passing."""
    for name, change in (("extra_rule", "extra"), ("tm2_pass", "pass")):
        spoiled = copy.deepcopy(report)
        checks = dict(spoiled["checks"])
        items = checks["drc"]["items"]
        if change == "extra":
            items.append({"name": "rule/M2.j", "status": "fail", "text": "spoiled: 1 marker"})
        else:
            for item in items:
                if item["name"] == "rule/TM2.c":
                    item["status"] = "pass"
        spoiled["checks"] = [[key, value] for key, value in checks.items()]
        target = Path(out_dir) / name
        target.mkdir(parents=True, exist_ok=True)
        json.dump(spoiled, open(target / "report.json", "w"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="folder of the density run")
    parser.add_argument("--report", help="density table to write")
    parser.add_argument("--spoil", help="folder for spoiled copies of the run's report.json")
    parser.add_argument("--use-report", help="report.json to judge in place of the run's own")
    arguments = parser.parse_args()

    run = Path(arguments.signoff)
    report, drc = read_report(arguments.use_report or run / "report.json")
    if arguments.spoil:
        spoil(report, arguments.spoil)
        return
    faults, densities = judge(drc, run / "drc" / "density.log")

    lines = ["Density of the final layout, from the kit's density rules", "",
             f"{'layer':<10} {'density %':>10} {'min %':>7} {'max %':>7}  margin to min"]
    for layer in LAYERS:
        if layer in densities:
            value, low, high = densities[layer]
            maximum = f"{high:.2f}" if high else ""
            lines.append(f"{layer:<10} {value:>10.2f} {low:>7.2f} {maximum:>7}  {value - low:+.2f}")
    lines.append("")
    failed = [item for item in drc["items"] if item["status"] != "pass"]
    for item in failed:
        lines.append(f"failed {item['name']}: {item['text']}")
    lines.append("expected: rule/TM2.c alone fails, since TopMetal2 belongs to the chip")
    for fault in faults:
        lines.append(f"FAULT {fault}")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).write_text(text)
    print(text, end="")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
