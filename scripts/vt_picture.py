#!/usr/bin/env python3
"""Picture of levels' cells coloured by threshold."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {"RVT": 0x2f6fd0, "LVT": 0x3aa655, "SLVT": 0xe0452b, "other": 0x9a9a9a}
GAP_UM = 6.0


def fail(message):
    print(f"picture: FAIL {message}")
    sys.exit(1)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die box and placed components (name, master, x, y, orientation) in microns."""
    units = None
    die = None
    components = []
    in_components = False
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [int(value) / units for value in box.groups()]
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    statement = ""
    for line in text.splitlines():
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        statement += " " + line.strip()
        if statement.rstrip().endswith(";"):
            match = pattern.match(statement)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name, master, int(x) / units, int(y) / units, orient))
            statement = ""
    return die, components


def threshold(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)] if match else "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", action="append", required=True, help="TITLE=FILE, left to right")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--height", type=int, default=900, help="picture height in pixels")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(COLOURS, start=1)}
    outline = layout.layer(10, 0)
    labels = layout.layer(11, 0)

    # Draw each level's cells, with the levels side by side
    offset = 0.0
    height = 0.0
    for item in args.defs:
        title, path = item.split("=", 1)
        die, components = read_def(path)
        counts = {name: 0 for name in COLOURS}
        for name, master, x, y, orient in components:
            if master.startswith(("FILLER", "TAPCELL")):
                continue
            if master not in sizes:
                fail(f"{path}: no LEF size for {master}")
            width, cell_height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, cell_height = cell_height, width
            kind = threshold(master)
            counts[kind] += 1
            box = db.DBox(offset + x - die[0], y - die[1], offset + x - die[0] + width, y - die[1] + cell_height)
            top.shapes(layers[kind]).insert(box)
        die_width = die[2] - die[0]
        top.shapes(outline).insert(db.DPath([db.DPoint(offset, 0), db.DPoint(offset + die_width, 0),
                                              db.DPoint(offset + die_width, die[3] - die[1]),
                                              db.DPoint(offset, die[3] - die[1]), db.DPoint(offset, 0)], 0.3))
        top.shapes(labels).insert(db.DText(title, offset, die[3] - die[1] + 2.0))
        print(f"picture: {title}: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
        offset += die_width + GAP_UM
        height = max(height, die[3] - die[1])

    # Add a legend in each threshold's colour
    for row, name in enumerate(["RVT", "LVT", "SLVT"]):
        top.shapes(layers[name]).insert(db.DText(name, row * 22.0, -6.0))
    top.shapes(layers["other"]).insert(db.DText("SRAM", 66.0, -6.0))

    # Render with a colour for each threshold
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "4")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "picture"
    for name, layer in list(layers.items()) + [("outline", outline), ("labels", labels)]:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        colour = COLOURS.get(name, 0x000000)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(-2.0, -12.0, offset + 10.0, height + 8.0))
    width = int(args.height * (offset + 12.0) / (height + 20.0))
    view.save_image(args.out, width, args.height)
    print(f"picture: {args.out} written, {width} x {args.height}")


if __name__ == "__main__":
    main()
