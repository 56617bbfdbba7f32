#!/usr/bin/env python3
"""Frozen layout check of an ECO."""

import argparse
import os
import pathlib
import re
import sys

from check_floorplan import read_def

CHANGE_CAP_PCT = 4.0
NOT_LOGIC = ("FILLER", "TAPCELL")


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO's final DEF with its start: pins, outline, "
                                     "and every start cell's master, place and orientation.")
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()
    platform = pathlib.Path(os.environ.get("PLATFORM_DIR") or
                            pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7")
    cell_lef = (platform / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef").read_text()
    site = [float(value) for value in re.search(r"SITE asap7sc7p5t\s.*?SIZE (\S+) BY (\S+)", cell_lef, re.S).groups()]

    print(f"eco_frozen: {args.final} against {args.start}")
    start = read_def(args.start, site)
    final = read_def(args.final, site)
    faults = []

    # Compare the outline and the pins
    if start["die"] != final["die"]:
        faults.append(f"die {final['die']} differs from {start['die']}")
    for name in sorted(set(start["pins"]) | set(final["pins"])):
        if start["pins"].get(name) != final["pins"].get(name):
            faults.append(f"pin {name}: {start['pins'].get(name)} became {final['pins'].get(name)}")

    # Sort the cells into kept, resized, moved, removed and added
    counts = {"kept": 0, "resized": 0, "moved": 0, "removed": 0, "added": 0}
    logic = 0
    for name, cell in start["components"].items():
        if cell["master"].startswith(NOT_LOGIC):
            continue
        logic += 1
        other = final["components"].get(name)
        if other is None:
            counts["removed"] += 1
            faults.append(f"cell {name} removed")
        elif other["master"] != cell["master"]:
            counts["resized"] += 1
        elif (other["placed"], other["orient"]) != (cell["placed"], cell["orient"]):
            counts["moved"] += 1
            faults.append(f"cell {name} moved from {cell['placed']} to {other['placed']}")
        else:
            counts["kept"] += 1
    for name, cell in final["components"].items():
        if name not in start["components"] and not cell["master"].startswith(NOT_LOGIC):
            counts["added"] += 1

    changed = counts["resized"] + counts["moved"] + counts["removed"] + counts["added"]
    share = 100.0 * changed / logic if logic else 100.0
    print(f"eco_frozen: {logic} cells at the start, fill and taps aside; " +
          ", ".join(f"{key} {value}" for key, value in counts.items()) + f"; {share:.2f}% changed")
    if share > CHANGE_CAP_PCT:
        faults.append(f"{share:.2f}% of the cells changed, more than {CHANGE_CAP_PCT}%")

    for fault in faults[:20]:
        print(f"     {fault}")
    if faults:
        print(f"eco_frozen: FAIL, {len(faults)} differences")
        sys.exit(1)
    print("eco_frozen: pass, pins, outline and every start cell kept apart from the counted changes")


if __name__ == "__main__":
    main()
