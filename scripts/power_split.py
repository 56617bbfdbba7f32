#!/usr/bin/env python3
"""Power split of one level by class and kind, from the sign-off's power table."""

import argparse
import csv
import json
import re
import math
import sys

CLASSES = ["clock", "clock_gate", "register", "logic", "repair_buffer", "port_buffer", "sram"]
KINDS = ["leakage", "internal", "switching"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]
SLACK_STEPS = [25, 50, 100, 200]
SWAPPABLE = ["logic", "repair_buffer"]


def fail(message):
    print(f"power: FAIL {message}")
    sys.exit(1)


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def slack_value(text):
    return math.inf if text == "INF" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--run", required=True, help="sign-off output folder of the level")
    parser.add_argument("--slack", required=True, help="table from scripts/cell_slack.tcl")
    parser.add_argument("--partition-run", action="append", default=[],
                        help="NAME=FOLDER: sign-off output folder of a partition that the level holds")
    parser.add_argument("--macro-mw", type=float, default=2.5, help="power stated for each SRAM")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the sign-off's figures and its table, which used the workload's activity
    with open(f"{args.run}/report.json") as handle:
        report = json.load(handle)
    figures = report["figures"]
    power = read_table(f"{args.run}/power/instances.tsv")
    cells = {row["instance"]: row for row in read_table(args.slack)}
    print(f"power: {args.level} {args.layout}, {len(power)} instances in the power table, {len(cells)} in the slack table")

    # Sum each class and kind
    split = {name: {kind: 0.0 for kind in KINDS} for name in CLASSES + ["partition"]}
    missing = 0
    for row in power:
        cell = cells.get(row["instance"])
        if cell is None:
            missing += 1
            continue
        if cell["class"] == "fill":
            continue
        for kind in KINDS:
            split[cell["class"]][kind] += float(row[f"{kind}_w"]) * 1e3
    if missing:
        fail(f"{missing} instances of the power table have no class")
    srams = sum(1 for cell in cells.values() if cell["class"] == "sram")
    stated_mw = args.macro_mw * srams

    # Add the partitions at the power of their own sign-off runs
    partitions_mw = 0.0
    partition_counts = {}
    for item in args.partition_run:
        name, folder = item.split("=", 1)
        with open(f"{folder}/report.json") as handle:
            partition_counts[name] = json.load(handle)["figures"]["power_mw"]
    # The sign-off's power check states each partition that it counted with its own run's power.
    counted = set()
    for note in report["checks"].get("power", {}).get("notes", []):
        match = re.match(r"each (\S+) counts with the [0-9.]+ mW of its own run", note)
        if match:
            counted.add(match.group(1))
    uncounted_mw = 0.0
    for cell in cells.values():
        if cell["class"] == "partition":
            if cell["cell"] not in partition_counts:
                fail(f"no sign-off run given for partition {cell['instance']} ({cell['cell']})")
            partitions_mw += partition_counts[cell["cell"]]
            if cell["cell"] not in counted:
                uncounted_mw += partition_counts[cell["cell"]]

    # Take the sign-off's figure of the whole level
    # A top's run that leaves out the levels check (--only power) counts a partition only where that
    # partition's own whole run has passed, so the runs of the others are added to it.
    own_mw = sum(sum(kinds.values()) for kinds in split.values()) + stated_mw + partitions_mw
    signoff_mw = figures["power_mw"]
    scope = "level"
    if uncounted_mw > 0.0 and "levels" not in report["checks"]:
        signoff_mw += uncounted_mw
        scope = "own cells and the counted partitions, the other partitions' runs added"
    if abs(own_mw - signoff_mw) > 0.01:
        fail(f"own sum {own_mw:.4f} mW differs from the sign-off's {signoff_mw:.4f} mW ({scope})")
    logic = {kind: sum(split[name][kind] for name in CLASSES if name != "sram") for kind in KINDS}

    # Count thresholds and the cells by their slack in both modes
    mix = {name: 0 for name in THRESHOLDS}
    standard = 0
    steps = {step: 0 for step in SLACK_STEPS}
    swappable = 0
    for cell in cells.values():
        if cell["class"] in ("fill", "sram", "partition"):
            continue
        standard += 1
        if cell["threshold"] in mix:
            mix[cell["threshold"]] += 1
        if cell["class"] in SWAPPABLE:
            swappable += 1
            slack = min(slack_value(cell["func_setup_ps"]), slack_value(cell["shift_setup_ps"]))
            for step in SLACK_STEPS:
                if slack >= step:
                    steps[step] += 1

    result = {
        "level": args.level,
        "layout": args.layout,
        "signoff_power_mw": signoff_mw,
        "signoff_power_scope": scope,
        "own_power_mw": own_mw,
        "own_minus_signoff_mw": own_mw - signoff_mw,
        "srams": srams,
        "stated_sram_mw": stated_mw,
        "partitions_mw": partitions_mw,
        "logic_power_mw": signoff_mw - stated_mw - partitions_mw,
        "logic_leakage_mw": logic["leakage"],
        "split_mw": split,
        "thresholds": mix,
        "standard_cells": standard,
        "swappable_cells": swappable,
        "swappable_by_slack": {str(step): count for step, count in steps.items()},
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)

    # Report
    print(f"power: sign-off {signoff_mw:.3f} mW ({scope}), own sum {own_mw:.3f} mW ({own_mw - signoff_mw:+.4f} mW)")
    for name in CLASSES + ["partition"]:
        kinds = split[name]
        print(f"power: {name:14s} leakage {kinds['leakage']:.4f} internal {kinds['internal']:.4f} "
              f"switching {kinds['switching']:.4f} mW")
    print(f"power: logic leakage {logic['leakage']:.4f} mW; thresholds " +
          ", ".join(f"{name} {count}" for name, count in mix.items()) + f" of {standard}")
    print(f"power: {swappable} logic and repair cells, with setup slack in both modes of at least " +
          ", ".join(f"{step} ps: {count}" for step, count in steps.items()))


if __name__ == "__main__":
    main()
