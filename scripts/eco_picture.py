#!/usr/bin/env python3
"""Picture of a functional ECO's new cells on its start"""

import argparse
import pathlib
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from vt_picture import macro_sizes, read_def  # noqa: E402

COLOURS = {"start": 0xc8c8c8, "sram": 0x8c8c8c, "register": 0xe0452b, "logic": 0x2f6fd0,
           "tap": 0x3aa655, "port": 0xf0a020}
GAP_UM = 6.0
# New cells are drawn this much larger on every side, so that single cells show at full size.
MARK_UM = 0.8


def kind_of(name, master):
    if name.startswith("eco_tap_buffer"):
        return "tap"
    if name.startswith("eco_output"):
        return "port"
    if master.startswith(("SDF", "DFF")):
        return "register"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="Draw the cells of final layouts grey and the cells that "
                                     "are not in their starts by class, level by level from left to right.")
    parser.add_argument("--level", action="append", required=True, help="TITLE=START_DEF:FINAL_DEF")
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

    # Draw each level, the new cells last so that they lie on top
    offset = 0.0
    height = 0.0
    for item in args.level:
        title, paths = item.split("=", 1)
        start_path, final_path = paths.split(":", 1)
        start_names = {name for name, *_ in read_def(start_path)[1]}
        die, components = read_def(final_path)
        counts = {name: 0 for name in COLOURS}
        new_boxes = []
        for name, master, x, y, orient in components:
            if master.startswith(("FILLER", "TAPCELL")):
                continue
            if master not in sizes:
                print(f"picture: FAIL {final_path}: no LEF size for {master}")
                sys.exit(1)
            width, cell_height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, cell_height = cell_height, width
            box = db.DBox(offset + x - die[0], y - die[1], offset + x - die[0] + width, y - die[1] + cell_height)
            if name in start_names:
                kind = "sram" if master.startswith("fakeram") or master.startswith("vxp_") else "start"
                top.shapes(layers[kind]).insert(box)
            else:
                kind = kind_of(name, master)
                new_boxes.append((kind, box.enlarged(MARK_UM, MARK_UM)))
            counts[kind] += 1
        for kind, box in new_boxes:
            top.shapes(layers[kind]).insert(box)
        die_width = die[2] - die[0]
        top.shapes(outline).insert(db.DPath([db.DPoint(offset, 0), db.DPoint(offset + die_width, 0),
                                              db.DPoint(offset + die_width, die[3] - die[1]),
                                              db.DPoint(offset, die[3] - die[1]), db.DPoint(offset, 0)], 0.3))
        top.shapes(labels).insert(db.DText(title, offset, die[3] - die[1] + 2.0))
        print(f"picture: {title}: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
        offset += die_width + GAP_UM
        height = max(height, die[3] - die[1])

    # Add a legend in each class's colour
    for column, name in enumerate(["register", "logic", "tap", "port"]):
        top.shapes(layers[name]).insert(db.DText(name, column * 30.0, -6.0))

    # Render with a colour for each class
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
