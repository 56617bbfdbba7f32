#!/usr/bin/env python3
"""Worst path table."""

import argparse
import re

LINE = re.compile(r"^\s*(?:\d+\s+)?-?[\d.]+\s+-?[\d.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)")


def main():
    parser = argparse.ArgumentParser(description="List start, end, logic depth and slack of each path "
                                     "in a report_checks file.")
    parser.add_argument("report")
    args = parser.parse_args()

    paths = []
    path = None
    for line in open(args.report):
        if line.startswith("Startpoint:"):
            path = {"start": line.split()[1], "end": "", "depth": 0, "slack": None, "arrival": False}
        elif path is None:
            continue
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        elif "data arrival time" in line:
            path["arrival"] = True
        elif "slack (" in line:
            path["slack"] = float(line.split()[0])
            paths.append(path)
            path = None
        elif not path["arrival"]:
            match = LINE.match(line)
            if match and match.group(2) not in ("in", "out"):
                instance = match.group(1).rsplit("/", 1)[0]
                if instance not in (path["start"], path["end"]):
                    path["depth"] += 1

    print(f"{'slack':>8}  {'depth':>5}  start -> end")
    for path in paths:
        print(f"{path['slack']:8.1f}  {path['depth']:5d}  {path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()
