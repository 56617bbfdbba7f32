#!/usr/bin/env python3
"""Power tables of the run records, from the power split of each level."""

import argparse
import json
import sys

LEVELS = ["vxp_bank", "vxp_keysort", "kopje_vxp"]
COPIES = {"vxp_bank": 4, "vxp_keysort": 1, "kopje_vxp": 1}
CLASSES = [("clock", "clock buffers and inverters"), ("clock_gate", "clock gates"), ("register", "registers"),
           ("logic", "combinational logic"), ("repair_buffer", "repair buffers"), ("port_buffer", "port buffers"),
           ("sram", "SRAMs (Liberty)")]
KINDS = ["leakage", "internal", "switching"]


def read_split(folder, level, layout):
    try:
        with open(f"{folder}/{level}-{layout}.json") as handle:
            return json.load(handle)
    except OSError as error:
        print(f"power: FAIL no power split of {level} {layout}: {error}")
        sys.exit(1)


def row(cells):
    lines = [f"   * - {cells[0]}"]
    lines += [f"     - {cell}" for cell in cells[1:]]
    return "\n".join(lines)


def table(header, rows, widths=None):
    text = [".. list-table::", "   :header-rows: 1"]
    if widths:
        text.append(f"   :widths: {widths}")
    text.append("")
    text.append(row(header))
    text += [row(cells) for cells in rows]
    return "\n".join(text) + "\n"


def block_split(splits):
    """Whole-block sums of each class and kind, with every copy of a partition."""
    total = {name: {kind: 0.0 for kind in KINDS} for name, _ in CLASSES}
    for level, split in splits.items():
        for name, _ in CLASSES:
            for kind in KINDS:
                total[name][kind] += COPIES[level] * split["split_mw"][name][kind]
    return total


def read_pairs(path):
    values = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2:
                    values[" ".join(words[:-1])] = words[-1]
    except OSError:
        return None
    return values


def compare(args):
    """Before-and-after table of each level: sign-off, power split, stage and flat figures."""
    layouts = list(zip(args.layouts, args.names))
    start_tag, start_name = layouts[0]
    result_tag, result_name = layouts[1]
    root = {tag: ("build" if tag == "a2" else f"build/{tag}") for tag, _ in layouts}
    header = ["Figure"]
    for level in LEVELS:
        header += [f"``{level}`` {start_name}", result_name]
    rows = {}

    def put(label, level, column, text):
        rows.setdefault(label, {})[(level, column)] = text

    for level in LEVELS:
        for column, (tag, name) in enumerate(layouts):
            try:
                with open(f"build/signoff/{level}-{tag}/report.json") as handle:
                    report = json.load(handle)
            except OSError as error:
                print(f"power: FAIL no sign-off report of {level} {name}: {error}")
                sys.exit(1)
            figures = report["figures"]
            checks = report["checks"]
            split = read_split(args.folder, level, tag)
            kinds = {kind: sum(split["split_mw"][cls][kind] for cls, _ in CLASSES) for kind in KINDS}
            put("Verdict (sign-off)", level, column, report["verdict"])
            put("Power (mW)", level, column, f"{figures['power_mw']:.3f}")
            put("Leakage, internal, switching (mW)", level, column,
                f"{kinds['leakage']:.3f}, {kinds['internal']:.3f}, {kinds['switching']:.3f}")
            put("Logic leakage (mW)", level, column, f"{split['logic_leakage_mw']:.4f}")
            for mode in ("func", "shift"):
                for corner in ("SS", "FF"):
                    setup = figures.get(f"setup_slack_{mode}_{corner}_ns")
                    hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
                    if setup is not None and hold is not None:
                        put(f"Setup, hold {mode} {corner} (sign-off, ps)", level, column,
                            f"{1000 * setup:+.1f}, {1000 * hold:+.1f}")
            mix = split["thresholds"]
            total = split["standard_cells"]
            put("RVT, LVT, SLVT", level, column,
                ", ".join(f"{100.0 * mix[vt] / total:.1f}%" for vt in ("RVT", "LVT", "SLVT")))
            drops = [item["text"].split(" %")[0] for item in checks.get("ir", {}).get("items", [])]
            names = [item["name"].split("/")[-1] for item in checks.get("ir", {}).get("items", [])]
            put("IR drop (%)", level, column, ", ".join(f"{name} {drop}" for name, drop in zip(names, drops)))
            put("Wire length (um)", level, column, f"{figures.get('wire_length_um', 0):,.0f}")
            put("Router markers, DRC markers", level, column,
                f"{figures.get('router_violations', '-')}, {figures.get('drc_violations', '-')}")
            put("LVS", level, column, checks.get("lvs", {}).get("status", "not run"))
            if column == 1:
                stage = read_pairs(f"{root[tag]}/{level}/power/figures.txt") or {}
                swaps = {}
                smaller = 0
                for key, value in stage.items():
                    if key.startswith("change "):
                        kind, cls, before, after = key.split()[1].split("/")
                        if kind == "swap":
                            swaps[f"{cls} {before} to {after}"] = swaps.get(f"{cls} {before} to {after}", 0) + int(value)
                        else:
                            smaller += int(value)
                put("Threshold swaps", level, column, "; ".join(f"{key} {count}" for key, count in sorted(swaps.items())))
                put("Cells downsized", level, column, str(smaller))
                put("Nets rerouted (sign-off)", level, column, str(figures.get("nets_rerouted", "-")))
                put("Cells resized (sign-off frozen check)", level, column, str(figures.get("cells_resized", "-")))
            for mode in ("func", "shift"):
                for corner in ("ss", "ff"):
                    flat = read_pairs(f"{root[tag]}/checks/flat/{mode}_{corner}/figures.txt")
                    if flat and level == "kopje_vxp":
                        put(f"Flat setup, hold {mode} {corner.upper()} (ps)", level, column,
                            f"{float(flat['setup_wns_ps']):+.1f}, {float(flat['hold_wns_ps']):+.1f}")

    body = []
    for label, cells in rows.items():
        body.append([label] + [cells.get((level, column), "") for level in LEVELS for column in (0, 1)])
    print(table(header, body))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--compare", action="store_true", help="a before-and-after table of two layouts")
    parser.add_argument("--folder", default="build/power_split")
    parser.add_argument("--layouts", nargs="+", required=True, help="folder tags, such as a2 revb revc")
    parser.add_argument("--names", nargs="+", required=True, help="layout names, such as A2 B2 C2")
    args = parser.parse_args()

    if args.compare:
        compare(args)
        return
    splits = {layout: {level: read_split(args.folder, level, layout) for level in LEVELS} for layout in args.layouts}

    # Levels: totals, kinds and the sign-off's own figure
    rows = []
    for layout, name in zip(args.layouts, args.names):
        for level in LEVELS:
            split = splits[layout][level]
            kinds = {kind: sum(split["split_mw"][cls][kind] for cls, _ in CLASSES) for kind in KINDS}
            rows.append([f"``{level}``", name, f"{split['signoff_power_mw']:.3f}",
                         f"{split['own_minus_signoff_mw']:+.4f}",
                         f"{kinds['leakage']:.3f}", f"{kinds['internal']:.3f}", f"{kinds['switching']:.3f}",
                         f"{split['partitions_mw']:.3f}", f"{split['logic_power_mw']:.3f}",
                         f"{split['logic_leakage_mw']:.4f}"])
    print(table(["Level", "Layout", "Sign-off power (mW)", "Own sum less sign-off (mW)",
                 "Leakage (mW)", "Internal (mW)", "Switching (mW)", "Partitions (mW)",
                 "Less 2.5 mW a SRAM and partitions (mW)", "Logic leakage (mW)"], rows))

    # Whole block by class
    header = ["Class"]
    for name in args.names:
        header += [f"{name} leakage", f"{name} dynamic"]
    rows = []
    blocks = {layout: block_split(splits[layout]) for layout in args.layouts}
    for cls, label in CLASSES:
        cells = [label]
        for layout in args.layouts:
            kinds = blocks[layout][cls]
            cells += [f"{kinds['leakage']:.3f}", f"{kinds['internal'] + kinds['switching']:.3f}"]
        rows.append(cells)
    print(table(header, rows))

    # Whole block: logic power and leakage, thresholds, slack
    rows = []
    for layout, name in zip(args.layouts, args.names):
        top = splits[layout]["kopje_vxp"]
        block = blocks[layout]
        logic_power = top["signoff_power_mw"] - 2.5 * 16
        leakage = sum(block[cls]["leakage"] for cls, _ in CLASSES if cls != "sram")
        mix = {vt: sum(COPIES[level] * splits[layout][level]["thresholds"][vt] for level in LEVELS)
               for vt in ["RVT", "LVT", "SLVT"]}
        cells = sum(COPIES[level] * splits[layout][level]["standard_cells"] for level in LEVELS)
        rows.append([name, f"{top['signoff_power_mw']:.2f}", f"{logic_power:.2f}", f"{leakage:.3f}",
                     f"{100.0 * mix['RVT'] / cells:.1f}%", f"{100.0 * mix['LVT'] / cells:.1f}%",
                     f"{100.0 * mix['SLVT'] / cells:.1f}%"])
    print(table(["Layout", "Block power (mW)", "Logic power (mW)", "Logic leakage (mW)", "RVT", "LVT", "SLVT"],
                rows))

    rows = []
    for layout, name in zip(args.layouts, args.names):
        for level in LEVELS:
            split = splits[layout][level]
            steps = split["swappable_by_slack"]
            rows.append([f"``{level}``", name, str(split["swappable_cells"])] + [str(steps[step]) for step in
                                                                               ["25", "50", "100", "200"]])
    print(table(["Level", "Layout", "Logic and repair cells", "At least 25 ps", "50 ps", "100 ps", "200 ps"], rows))


if __name__ == "__main__":
    main()
