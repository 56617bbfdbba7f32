#!/usr/bin/env python3
"""Level targets of Kopje-VXP."""

import argparse
import os
import pathlib
import re
import sys

from check_floorplan import box_of, overlaps, read_def, read_lef

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOP = "kopje_vxp"
PARTITIONS = ["vxp_bank", "vxp_keysort"]
VT_TAGS = ["L", "SL", "R"]
SRAM = "fakeram_256x128"
START_UTILIZATION_PCT = {"vxp_bank": 53.0, "vxp_keysort": 50.0}
UTILIZATION_TOLERANCE_PCT = 0.5
SLVT_CAP_PCT = 35.0
CHANNEL_MAX_UM = 12.0
OUTLINE_RATIO = 2.0
OUTLINE_TOLERANCE = 0.10
LEVEL_SKEW_PS = 60.0
FLAT_SESSIONS = ["func_ss", "func_ff"]


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def check(self, title, faults, notes=()):
        print(f"{'FAIL' if faults else 'pass'} {title}")
        for line in list(notes) + list(faults):
            print(f"     {line}")
        if faults:
            self.failed.append(title)
        else:
            self.passed += 1


def is_logic(macro):
    """Standard cells that count, without fill, taps and macros."""
    kind = macro["class"]
    return not (kind.startswith("BLOCK") or kind in ("CORE SPACER", "CORE WELLTAP")
                or macro["name"].startswith(("FILLER", "TAPCELL")))


def areas(design, macros):
    std_area = macro_area = 0.0
    for component in design["components"].values():
        macro = macros[component["master"]]
        width, height = macro["size"]
        if macro["class"].startswith("BLOCK"):
            macro_area += width * height
        elif is_logic(macro):
            std_area += width * height
    # The core spans the die's width and the rows' height, since the rows stop short of the north
    # and south die edges.
    die = design["die"]
    rows = design["rows"] or [die]
    height = max(row[3] for row in rows) - min(row[1] for row in rows)
    return std_area, macro_area, (die[2] - die[0]) * height


def pick_def(build, level):
    final = build / level / "final.def"
    if final.exists():
        return final, "final"
    placed = build / level / "place" / "place.def"
    if placed.exists():
        return placed, "placed"
    return None, None


def read_figures(path):
    figures = {"latency": {}, "clock_pin": {}}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "latency":
            values = dict(zip(words[3::2], words[4::2]))
            figures["latency"][(words[1], words[2])] = {key: float(value) for key, value in values.items()}
        elif words[0] == "clock_pin":
            figures["clock_pin"][words[1]] = float(words[3])
        else:
            figures[words[0]] = " ".join(words[1:])
    return figures


def main():
    parser = argparse.ArgumentParser(description="Check the level targets that the sign-off does not measure.")
    parser.add_argument("--build", default=str(ROOT / "build"), help="build folder of the levels")
    parser.add_argument("--flat", required=True, help="folder of the flat timing sessions")
    parser.add_argument("--floorplans", help="build folder that holds the floorplans, if not --build "
                        "(an ECO's layout keeps its start's floorplan)")
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    floorplans = pathlib.Path(args.floorplans or args.build)
    flat = pathlib.Path(args.flat)
    platform = pathlib.Path(os.environ.get("PLATFORM_DIR") or
                            pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7")
    checker = Checker()

    # Read the cells and the partitions' abstracts
    macros = {}
    for tag in VT_TAGS:
        read_lef(platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef", macros)
    read_lef(platform / "lef" / f"{SRAM}.lef", macros)
    for partition in PARTITIONS:
        abstract = build / partition / "abstract" / f"{partition}.lef"
        if abstract.exists():
            read_lef(abstract, macros)
    cell_lef = (platform / "lef" / f"asap7sc7p5t_28_{VT_TAGS[0]}_1x_220121a.lef").read_text()
    site = [float(value) for value in re.search(r"SITE asap7sc7p5t\s.*?SIZE (\S+) BY (\S+)", cell_lef, re.S).groups()]

    # Read the DEF of each level
    designs = {}
    for level in PARTITIONS + [TOP]:
        path, stage = pick_def(build, level)
        if path is None:
            checker.check(f"{level} has a DEF to check", [f"neither final.def nor place/place.def in {build / level}"])
            continue
        print(f"level_checks: {level} from its {stage} DEF {path}")
        designs[level] = read_def(path, site)
        unknown = sorted({c["master"] for c in designs[level]["components"].values()} - set(macros))
        if unknown:
            checker.check(f"{level} cells all known", [f"no LEF for {', '.join(unknown[:5])}"])
            del designs[level]

    # Check the starting utilization of each partition
    print("level_checks: utilization, counting cells and macros over the core")
    for partition in PARTITIONS:
        target = START_UTILIZATION_PCT[partition]
        path = floorplans / partition / "floorplan" / "floorplan.def"
        if not path.exists():
            checker.check(f"{partition} starting utilization {target:.0f}%", [f"{path} is missing"])
            continue
        std_area, macro_area, core = areas(read_def(path, site), macros)
        start = 100.0 * (std_area + macro_area) / core
        notes = [f"floorplan: {std_area:.1f} um2 of cells and {macro_area:.1f} um2 of macros on {core:.1f} um2"]
        if partition in designs:
            std_area, macro_area, core = areas(designs[partition], macros)
            notes.append(f"now: {std_area:.1f} um2 of cells, {100.0 * (std_area + macro_area) / core:.1f}%")
        faults = [] if abs(start - target) <= UTILIZATION_TOLERANCE_PCT else [
            f"{start:.1f}% is more than {UTILIZATION_TOLERANCE_PCT} points from {target:.0f}%"]
        checker.check(f"{partition} starting utilization {start:.1f}% (target {target:.0f}%)", faults, notes)

    # Check the SLVT share of each level and of the whole block
    print(f"level_checks: SLVT share of the logic cells, fill and taps left out (cap {SLVT_CAP_PCT:.0f}%)")
    counts = {}
    for level, design in designs.items():
        cells = [c["master"] for c in design["components"].values() if is_logic(macros[c["master"]])]
        counts[level] = (len(cells), sum(1 for master in cells if master.endswith("_SL")))
        total, slvt = counts[level]
        share = 100.0 * slvt / total if total else 100.0
        faults = [] if total and share <= SLVT_CAP_PCT else [f"{slvt} SLVT of {total} cells"]
        checker.check(f"{level} SLVT share {share:.1f}% ({slvt} of {total} cells)", faults)
    if TOP in designs and all(partition in counts for partition in PARTITIONS):
        instances = {partition: 0 for partition in PARTITIONS}
        for component in designs[TOP]["components"].values():
            if component["master"] in instances:
                instances[component["master"]] += 1
        total = counts[TOP][0] + sum(counts[p][0] * n for p, n in instances.items())
        slvt = counts[TOP][1] + sum(counts[p][1] * n for p, n in instances.items())
        share = 100.0 * slvt / total
        faults = [] if share <= SLVT_CAP_PCT else [f"{slvt} SLVT of {total} cells"]
        checker.check(f"whole block SLVT share {share:.1f}% ({slvt} of {total} cells)", faults)
    else:
        checker.check("whole block SLVT share", ["a level's DEF could not be read"])

    # Check the channels between the partitions
    if TOP in designs:
        top = designs[TOP]
        blocks = sorted(((name, c) for name, c in top["components"].items() if c["master"] in PARTITIONS),
                        key=lambda item: item[1]["placed"][0])
        boxes = [(name, box_of(c, macros[c["master"]])) for name, c in blocks]
        print(f"level_checks: partitions from west to east: {', '.join(name for name, _ in boxes)}")
        faults = []
        notes = []
        if len(boxes) != 5:
            faults.append(f"{len(boxes)} partitions at the top, not 5")
        for (west, left), (east, right) in zip(boxes, boxes[1:]):
            width = right[0] - left[2]
            channel = (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))
            inside = [name for name, c in top["components"].items()
                      if c["placed"] and c["master"] not in PARTITIONS
                      and overlaps(box_of(c, macros[c["master"]]), channel)]
            notes.append(f"{west} to {east}: {width:.3f} um, {len(inside)} cells")
            if width < 0 or width > CHANNEL_MAX_UM:
                faults.append(f"channel of {width:.3f} um between {west} and {east}")
            if inside:
                faults.append(f"{len(inside)} cells in the channel between {west} and {east}, such as {inside[0]}")
        checker.check(f"plain channels of at most {CHANNEL_MAX_UM:.0f} um between the partitions", faults, notes)

        # Check the die outline
        die = top["die"]
        width, height = die[2] - die[0], die[3] - die[1]
        ratio = width / height
        faults = []
        if width < height:
            faults.append(f"the long side is west and east ({width:.3f} x {height:.3f} um)")
        if abs(ratio - OUTLINE_RATIO) > OUTLINE_TOLERANCE * OUTLINE_RATIO:
            faults.append(f"ratio {ratio:.2f} is more than {OUTLINE_TOLERANCE:.0%} from {OUTLINE_RATIO:.0f}:1")
        checker.check(f"die {width:.3f} x {height:.3f} um, ratio {ratio:.2f} with the long side north", faults)
    else:
        checker.check("channels and outline of the top", [f"no DEF of {TOP}"])

    # Check the clock skew and insertion delay across the levels
    for session in FLAT_SESSIONS:
        path = flat / session / "figures.txt"
        if not path.exists():
            checker.check(f"clock skew across the levels in {session}", [f"{path} is missing"])
            continue
        figures = read_figures(path)
        stale = []
        for level in PARTITIONS + [TOP]:
            database = pathlib.Path(figures.get("database_" + level, ""))
            newer = [file for file in (database, build / level / "final.odb")
                     if file.is_file() and file.stat().st_mtime > path.stat().st_mtime]
            if not database.is_file() or newer:
                stale.append(level)
        if stale:
            checker.check(f"clock skew across the levels in {session}",
                          [f"{path} is older than the database of {', '.join(stale)}, so run the flat timing again"])
            continue
        stages = ", ".join(f"{level} {figures.get('stage_' + level, 'unknown')}" for level in PARTITIONS + [TOP])
        print(f"level_checks: clock latency of {session}, flat, with {stages}")
        if figures.get("clocks") != "propagated":
            checker.check(f"clock skew across the levels in {session}", ["clocks are ideal, so no skew can be read"])
            continue
        top_latency = figures["latency"].get(("clk", TOP))
        if top_latency is None:
            checker.check(f"clock skew across the levels in {session}", [f"no latency of {TOP}'s own registers"])
            continue
        notes = [f"{TOP}: insertion {top_latency['mean_ps']:.1f} ps at {int(top_latency['registers'])} registers "
                 f"({top_latency['min_ps']:.1f} to {top_latency['max_ps']:.1f})"]
        faults = []
        blocks = sorted(owner for clock, owner in figures["latency"] if clock == "clk" and owner != TOP)
        if not blocks:
            faults.append("no partition registers on clk")
        for block in blocks:
            latency = figures["latency"][("clk", block)]
            offset = latency["mean_ps"] - top_latency["mean_ps"]
            skew = max(latency["max_ps"] - top_latency["min_ps"], top_latency["max_ps"] - latency["min_ps"])
            inside = latency["mean_ps"] - figures["clock_pin"].get(block, float("nan"))
            notes.append(f"{block}: insertion {latency['mean_ps']:.1f} ps ({inside:.1f} inside), "
                         f"{offset:+.1f} ps from the top's mean, skew to the top's registers {skew:.1f} ps")
            if skew > LEVEL_SKEW_PS:
                faults.append(f"{block} is up to {skew:.1f} ps apart from the top's registers")
        checker.check(f"clock skew across the levels in {session} at most {LEVEL_SKEW_PS:.0f} ps", faults, notes)

    print(f"level_checks: {checker.passed} passed, {len(checker.failed)} failed")
    sys.exit(1 if checker.failed else 0)


if __name__ == "__main__":
    main()
