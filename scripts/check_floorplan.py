#!/usr/bin/env python3
"""Floorplan and scan check."""

import argparse
import bisect
import fnmatch
import os
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
PARTITIONS = ["vxp_bank", "vxp_keysort"]
TOLERANCE_PCT = 0.5
EDGE_UM = 0.5
CHANNEL_MAX_UM = 12.0
TAP_REACH_UM = 30.0
# rows that the floorplan keeps clear at the north and south die edges (specification, Floorplan)
ROW_INSET_MIN = 1

# orientation of a macro against the side that its R0 pin edge turns to
TURNS = {
    "west": {"N": "west", "FN": "east", "S": "east", "FS": "west"},
    "east": {"N": "east", "FN": "west", "S": "west", "FS": "east"},
}


def read_settings(level):
    """Literal values of the flow's `set` lines, level settings last."""
    settings = {}
    for name in ("config.tcl", f"{level}.tcl"):
        for line in (ROOT / "flow" / name).read_text().splitlines():
            match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if match and "$" not in match.group(2) and "[" not in match.group(2):
                settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_lef(path, macros, layers=None):
    """Sizes, classes and signal pin boxes of each macro; routing layers in order."""
    macro = pin = None
    use = "SIGNAL"
    layer = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and macro is None and layers is not None and len(words) == 2:
            layer = words[1]
        elif words[0] == "TYPE" and layer and layers is not None and words[1] == "ROUTING" and layer not in layers:
            layers.append(layer)
        elif words[0] == "MACRO":
            macro = {"name": words[1], "class": "", "pins": []}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "CLASS" and not macro["class"]:
            macro["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use = words[1], "SIGNAL"
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "RECT" and pin and use == "SIGNAL":
            macro["pins"].append([float(value) for value in words[1:5]])
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
            macro = None


def read_def(path, site):
    """Die, rows, components, pins and supply wire layers of a DEF."""
    text = pathlib.Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"die": die, "rows": [], "components": {}, "pins": {}, "supply_layers": set()}

    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) (\S+) DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y = float(match.group(2)) / scale, float(match.group(3)) / scale
        count_x, count_y = int(match.group(5)), int(match.group(6))
        step_x, step_y = float(match.group(7)) / scale, float(match.group(8)) / scale
        design["rows"].append((x, y, x + count_x * (step_x or site[0]), y + count_y * (step_y or site[1])))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "placed": None, "orient": None}
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        if match:
            component["placed"] = (float(match.group(1)) / scale, float(match.group(2)) / scale)
            component["orient"] = match.group(3)
        design["components"][words[1].replace("\\", "")] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        use = re.search(r"\+ USE (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        design["pins"][words[1].replace("\\", "")] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(1)) / scale, float(place.group(2)) / scale) if place else None,
        }

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", section.group(1)))
    return design


class Checker:
    def __init__(self):
        self.failures = []

    def check(self, title, faults):
        if faults:
            print(f"FAIL {title}")
            for fault in faults[:10]:
                print(f"     {fault}")
            if len(faults) > 10:
                print(f"     and {len(faults) - 10} more")
            self.failures.append(title)
        else:
            print(f"pass {title}")


def box_of(component, macro):
    width, height = macro["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["placed"]
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=PARTITIONS + ["kopje_vxp"])
    parser.add_argument("--floorplan", help="floorplan DEF (default: the build's)")
    parser.add_argument("--placed", help="placed DEF (default: the build's)")
    args = parser.parse_args()
    level = args.level
    build = ROOT / "build" / level
    floorplan_def = pathlib.Path(args.floorplan or build / "floorplan" / "floorplan.def")
    placed_def = pathlib.Path(args.placed or build / "place" / "place.def")
    platform = pathlib.Path(os.environ.get("PLATFORM_DIR") or
                            pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7")

    settings = read_settings(level)
    layers = []
    macros = {}
    read_lef(platform / "lef" / "asap7_tech_1x_201209.lef", macros, layers)
    # The flow's threshold flavours follow VT_TAGS, so every flavour of the kit is read.
    vt_tags = ["L", "SL", "R"]
    for tag in vt_tags:
        read_lef(platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef", macros)
    read_lef(platform / "lef" / f"{settings['sram_master'][0]}.lef", macros)
    if level == "kopje_vxp":
        for partition in PARTITIONS:
            read_lef(ROOT / "build" / partition / "abstract" / f"{partition}.lef", macros)

    cell_lef = (platform / "lef" / f"asap7sc7p5t_28_{vt_tags[0]}_1x_220121a.lef").read_text()
    site = [float(value) for value in re.search(
        rf"SITE {settings['site_name'][0]}\s.*?SIZE (\S+) BY (\S+)", cell_lef, re.S).groups()]

    print(f"check_floorplan: {level}, {floorplan_def} and {placed_def}")
    floorplan = read_def(floorplan_def, site)
    placed = read_def(placed_def, site)
    checker = Checker()
    die = placed["die"]
    blocks = {name: component for name, component in placed["components"].items()
              if macros[component["master"]]["class"].startswith("BLOCK")}

    # utilization at the floorplan
    std_area = macro_area = 0.0
    for component in floorplan["components"].values():
        width, height = macros[component["master"]]["size"]
        if macros[component["master"]]["class"].startswith("BLOCK"):
            macro_area += width * height
        else:
            std_area += width * height
    # over the core of a partition, the die's width and the rows' height, and over the top's die,
    # whose rows fill the band alone
    fp_die = floorplan["die"]
    fp_rows = floorplan["rows"] if "utilization" in settings and floorplan["rows"] else [fp_die]
    core_height = max(row[3] for row in fp_rows) - min(row[1] for row in fp_rows)
    utilization = 100.0 * (std_area + macro_area) / ((fp_die[2] - fp_die[0]) * core_height)
    if "utilization" in settings:
        target = 100.0 * float(settings["utilization"][0])
        faults = [] if abs(utilization - target) <= TOLERANCE_PCT else [
            f"utilization {utilization:.1f}% against a target of {target:.0f}%"]
        checker.check(f"utilization at the floorplan {utilization:.1f}% (target {target:.0f}%)", faults)
    else:
        print(f"info utilization at the floorplan {utilization:.1f}% with the partitions counted")

    # rows held back from the north and south die edges
    faults = []
    for name, design in (("floorplan", floorplan), ("placement", placed)):
        low = design["die"][1] + ROW_INSET_MIN * site[1]
        high = design["die"][3] - ROW_INSET_MIN * site[1]
        for row in design["rows"]:
            if row[1] < low - 0.0005 or row[3] > high + 0.0005:
                faults.append(f"{name}: the row from y {row[1]:.3f} to {row[3]:.3f} um lies within "
                              f"{ROW_INSET_MIN} row of a die edge")
    checker.check(f"rows held back {ROW_INSET_MIN} row ({ROW_INSET_MIN * site[1]:.3f} um) or more "
                  f"from the north and south die edges", faults)

    # macro keep-outs
    halo_x, halo_y = (float(value) for value in settings["macro_halo"])
    faults = []
    for name, component in blocks.items():
        box = box_of(component, macros[component["master"]])
        keepout = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        for row in placed["rows"]:
            if overlaps(row, keepout):
                faults.append(f"a row at y {row[1]:.3f} enters the keep-out of {name}")
                break
        for other, cell in placed["components"].items():
            macro = macros[cell["master"]]
            if cell["placed"] and not macro["class"].startswith("BLOCK") and overlaps(box_of(cell, macro), keepout):
                faults.append(f"cell {other} lies in the keep-out of {name}")
    checker.check(f"keep-outs of {halo_x} x {halo_y} um around {len(blocks)} macros", faults)

    # taps along both wells of every cell
    tap_master = settings["tap_master"][0]
    taps = {}
    for component in placed["components"].values():
        if component["master"] == tap_master and component["placed"]:
            width = macros[tap_master]["size"][0]
            taps.setdefault(round(component["placed"][1], 3), []).append(component["placed"][0] + width / 2.0)
    for row in taps.values():
        row.sort()
    row_height = macros[tap_master]["size"][1]

    faults = []
    for name, component in placed["components"].items():
        macro = macros[component["master"]]
        if not component["placed"] or macro["class"].startswith("BLOCK") or component["master"] == tap_master:
            continue
        row_y = round(component["placed"][1], 3)
        middle = component["placed"][0] + macro["size"][0] / 2.0
        for pair in ((row_y, round(row_y + row_height, 3)), (row_y, round(row_y - row_height, 3))):
            best = float("inf")
            for y in pair:
                row = taps.get(y, [])
                index = bisect.bisect_left(row, middle)
                for neighbour in row[max(index - 1, 0):index + 1]:
                    best = min(best, abs(neighbour - middle))
            if best > TAP_REACH_UM:
                faults.append(f"{name} lies {best:.1f} um from the nearest tap of one of its wells")
                break
    checker.check(f"every cell within {TAP_REACH_UM:.0f} um of a {tap_master} along both wells", faults)

    # pin sides and layers
    pin_layer = settings["pin_layer"][0]
    signal_pins = {name: pin for name, pin in placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    faults = [f"{name} is not placed" for name, pin in signal_pins.items() if pin["at"] is None]
    stream = []
    if level == "kopje_vxp":
        stream = [line.strip() for line in (ROOT / "flow" / "stream_pins.txt").read_text().splitlines()
                  if line.strip() and not line.startswith("#")]
        side_layer = settings["side_pin_layer"][0]
        previous = None
        for name in stream:
            pin = signal_pins.get(name)
            if pin is None or pin["at"] is None:
                faults.append(f"stream pin {name} is missing")
                continue
            if pin["at"][1] < die[3] - EDGE_UM or pin["layer"] != pin_layer:
                faults.append(f"stream pin {name} is not on the north edge on {pin_layer}")
            if previous is not None and pin["at"][0] <= previous:
                faults.append(f"stream pin {name} breaks the order of the pin list")
            previous = pin["at"][0]
        band_bottom = max(box_of(c, macros[c["master"]])[3] for c in blocks.values())
        for name, pin in signal_pins.items():
            if name not in stream and pin["at"] and (pin["at"][0] > die[0] + EDGE_UM or pin["layer"] != side_layer):
                faults.append(f"{name} is not on the west edge on {side_layer}")
            elif name not in stream and pin["at"] and pin["at"][1] < band_bottom:
                faults.append(f"{name} stands beside a partition, below the band")
        title = (f"{len(stream)} stream pins north on {pin_layer} in list order, "
                 f"{len(signal_pins) - len(stream)} west of the band on {side_layer}")
    else:
        for name, pin in signal_pins.items():
            if pin["at"] and (pin["at"][1] < die[3] - EDGE_UM or pin["layer"] != pin_layer):
                faults.append(f"{name} is not on the north edge on {pin_layer}")
        title = f"{len(signal_pins)} pins on the north edge on {pin_layer}"
    checker.check(title, faults)

    # macro orientation and arrangement
    faults = []
    if level == "vxp_bank":
        middle = (die[0] + die[2]) / 2.0
        for name, component in blocks.items():
            macro = macros[component["master"]]
            box = box_of(component, macro)
            pin_x = sum(rect[0] + rect[2] for rect in macro["pins"]) / (2.0 * len(macro["pins"]))
            pin_side = "west" if pin_x < macro["size"][0] / 2.0 else "east"
            facing = TURNS[pin_side].get(component["orient"], "neither side")
            column = "west" if (box[0] + box[2]) / 2.0 < middle else "east"
            wanted = "east" if column == "west" else "west"
            if facing != wanted:
                faults.append(f"{name} in the {column} column turns its pins {facing}, away from the logic")
            edge = box[0] - die[0] if column == "west" else die[2] - box[2]
            if abs(edge) > 0.001:
                faults.append(f"{name} stands {edge:.3f} um off the {column} edge")
        columns = sorted({round(box_of(c, macros[c["master"]])[0], 3) for c in blocks.values()})
        if len(blocks) != 4 or len(columns) != 2:
            faults.append(f"{len(blocks)} SRAMs in {len(columns)} columns, not two columns of two")
        title = "SRAMs in two columns flush with the west and east edges, pins towards the logic"
    elif level == "kopje_vxp":
        order = sorted(blocks.items(), key=lambda item: item[1]["placed"][0])
        masters = [component["master"] for _, component in order]
        wanted = ["vxp_bank", "vxp_bank", "vxp_keysort", "vxp_bank", "vxp_bank"]
        if masters != wanted:
            faults.append(f"partitions stand {masters} from west to east")
        for (first, left), (second, right) in zip(order, order[1:]):
            gap = right["placed"][0] - box_of(left, macros[left["master"]])[2]
            if gap < 6.0 - 0.06 or gap > CHANNEL_MAX_UM:
                faults.append(f"channel of {gap:.3f} um between {first} and {second}")
        for name, component in order:
            if component["orient"] != "N":
                faults.append(f"{name} is turned {component['orient']}")
        title = "partitions in one row (bank, bank, key-and-sort, bank, bank) with channels of 6 to 12 um"
    else:
        title = "no macros in the key-and-sort partition"
        faults = [f"unexpected macro {name}" for name in blocks]
    checker.check(title, faults)

    # scan flops
    patterns = settings["scan_exceptions"]
    swapped = sum(1 for component in placed["components"].values() if component["master"].startswith("SDFH"))
    faults = [f"{name} is a plain {component['master']}" for name, component in placed["components"].items()
              if component["master"].startswith("DFFHQN")
              and not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    checker.check(f"{swapped} scan flops, no plain DFFHQN but {' '.join(patterns)}", faults)

    # routing layers
    top_layer = settings["max_routing_layer"][0]
    limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())
    faults = []
    if limits.get("routing", {}).get("top_layer") != top_layer:
        faults.append(f"settings route up to {top_layer}, sign-off allows {limits.get('routing', {}).get('top_layer')}")
    for layer in sorted(placed["supply_layers"] | {pin["layer"] for pin in placed["pins"].values() if pin["layer"]}):
        if layer in layers and layers.index(layer) > layers.index(top_layer):
            faults.append(f"wires or pins on {layer}, above {top_layer}")
    supply_layer = settings["supply_pin_layer"][0]
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and pin["layer"] != supply_layer:
            faults.append(f"supply pin {name} on {pin['layer']}, not {supply_layer}")
    checker.check(f"routing up to {top_layer}, supply pins on {supply_layer}", faults)

    if checker.failures:
        print(f"check_floorplan: {level} FAILED {len(checker.failures)} checks")
        sys.exit(1)
    print(f"check_floorplan: {level} passed")


if __name__ == "__main__":
    main()
