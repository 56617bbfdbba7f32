#!/usr/bin/env python3
"""Shapes of a level's GDS and LEF against its die."""

import argparse
import re
import sys


def fail_input(message):
    print(f"die-shapes: error: {message}")
    sys.exit(2)


def read_die(def_path):
    """Return the die box of a DEF in microns and the DEF's units."""
    try:
        text = open(def_path).read()
    except OSError as error:
        fail_input(f"{def_path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not die:
        fail_input(f"{def_path}: no UNITS or DIEAREA line")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) != 2:
        fail_input(f"{def_path}: DIEAREA is not a rectangle")
    dbu = int(units.group(1))
    (x0, y0), (x1, y1) = points
    return (x0, y0, x1, y1), dbu


def check_gds(gds_path, die, dbu):
    """Return the GDS shapes outside the die as (layer, box) in DEF units."""
    try:
        import klayout.db as kdb
    except ImportError:
        fail_input("the klayout module is not available")
    layout = kdb.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        fail_input(f"{gds_path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail_input(f"{gds_path}: {len(tops)} top cells, expected one")
    top = tops[0]
    scale = dbu * layout.dbu  # DEF units per GDS database unit
    x0, y0, x1, y1 = (round(v / scale) for v in die)
    far = 10 * max(x1 - x0, y1 - y0) + 10**6
    # Four bands cover all that lies outside the die; a shape is outside if it overlaps one of them
    # with some area. Shapes that only touch the die's edge from inside do not overlap a band.
    bands = [kdb.Box(x0 - far, y0 - far, x0, y1 + far), kdb.Box(x1, y0 - far, x1 + far, y1 + far),
             kdb.Box(x0, y0 - far, x1, y0), kdb.Box(x0, y1, x1, y1 + far)]
    outside = {}
    shapes = sum(cell.shapes(index).size() for cell in layout.each_cell() for index in layout.layer_indexes())
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        for band in bands:
            iterator = top.begin_shapes_rec_overlapping(layer_index, band)
            while not iterator.at_end():
                shape = iterator.shape()
                if not shape.is_text():
                    box = shape.bbox().transformed(iterator.trans())
                    key = (f"{info.layer}/{info.datatype}",
                           tuple(round(v * scale) for v in (box.left, box.bottom, box.right, box.top)),
                           iterator.cell().name)
                    outside[key] = True
                iterator.next()
    outside = sorted(outside)
    if shapes == 0:
        fail_input(f"{gds_path}: no shapes")
    return shapes, outside


LEF_UNIT = 1000  # the LEF's coordinates are read in nanometres


def check_lef(lef_path, macro_name):
    """Return the LEF shapes of a macro outside its SIZE as (owner, layer, box) in nanometres."""
    try:
        lines = open(lef_path).read().split("\n")
    except OSError as error:
        fail_input(f"{lef_path}: {error}")
    inside_macro = False
    size = None
    owner = None
    layer = None
    shapes = []
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside_macro = words[1] == macro_name
            continue
        if not inside_macro:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro_name:
            inside_macro = False
        elif words[0] == "SIZE":
            size = (round(float(words[1]) * LEF_UNIT), round(float(words[3]) * LEF_UNIT))
        elif words[0] == "PIN":
            owner = words[1]
        elif words[0] == "OBS":
            owner = "OBS"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            values = [w for w in words[1:] if w not in (";", "MASK") and not w.startswith("(")]
            try:
                numbers = [round(float(v) * LEF_UNIT) for v in values if v != ")"]
            except ValueError:
                fail_input(f"{lef_path}:{number}: shape not read: {line}")
            if len(numbers) < 4 or len(numbers) % 2:
                fail_input(f"{lef_path}:{number}: shape not read: {line}")
            xs, ys = numbers[0::2], numbers[1::2]
            shapes.append((owner, layer, (min(xs), min(ys), max(xs), max(ys))))
    if size is None:
        fail_input(f"{lef_path}: macro {macro_name} has no SIZE")
    if not shapes:
        fail_input(f"{lef_path}: macro {macro_name} has no shapes")
    width, height = size
    outside = [s for s in shapes if s[2][0] < 0 or s[2][1] < 0 or s[2][2] > width or s[2][3] > height]
    return size, len(shapes), outside


def describe(box, die):
    """Say how far a box stands past each die edge, in nanometres at 1,000 units a micron."""
    x0, y0, x1, y1 = die
    parts = []
    for edge, past in (("west", x0 - box[0]), ("south", y0 - box[1]), ("east", box[2] - x1),
                       ("north", box[3] - y1)):
        if past > 0:
            parts.append(f"{edge} {past}")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Check that every shape of a level's GDS and LEF lies within its die. "
                                     "Exit status 1 if any stands outside, 2 if an input cannot be read.")
    parser.add_argument("--def", dest="def_path", required=True, help="the level's DEF, for its die")
    parser.add_argument("--gds", help="the level's GDS")
    parser.add_argument("--lef", help="the level's abstract LEF")
    parser.add_argument("--macro", help="the macro's name in the LEF")
    parser.add_argument("--show", type=int, default=10, help="shapes to list")
    args = parser.parse_args()
    if not args.gds and not args.lef:
        fail_input("give --gds, --lef or both")
    die, dbu = read_die(args.def_path)
    status = 0
    if args.gds:
        shapes, outside = check_gds(args.gds, die, dbu)
        scale = 1000 / dbu
        print(f"die-shapes: {args.gds}: {shapes} shapes in its cells, {len(outside)} placed shapes outside the die "
              f"({die[2] / dbu:.3f} x {die[3] / dbu:.3f} um)")
        groups = {}
        for layer, box, cell in outside:
            x0, y0, x1, y1 = die
            past = max(x0 - box[0], y0 - box[1], box[2] - x1, box[3] - y1) * scale
            count, worst = groups.get((layer, cell), (0, 0))
            groups[(layer, cell)] = (count + 1, max(worst, past))
        for (layer, cell), (count, worst) in sorted(groups.items()):
            print(f"  layer {layer}, cell {cell}: {count} shapes, up to {worst:g} nm past the die")
        for layer, box, cell in outside[:args.show]:
            print(f"  e.g. layer {layer} in cell {cell}: past the edge by "
                  f"{describe(tuple(v * scale for v in box), tuple(v * scale for v in die))} nm")
        status |= bool(outside)
    if args.lef:
        if not args.macro:
            fail_input("--lef needs --macro")
        size, count, outside = check_lef(args.lef, args.macro)
        print(f"die-shapes: {args.lef}: {count} shapes, {len(outside)} outside the macro's "
              f"{size[0] / LEF_UNIT:.3f} x {size[1] / LEF_UNIT:.3f} um")
        groups = {}
        for owner, layer, box in outside:
            past = max(-box[0], -box[1], box[2] - size[0], box[3] - size[1])
            count, worst = groups.get((owner, layer), (0, 0))
            groups[(owner, layer)] = (count + 1, max(worst, past))
        for (owner, layer), (count, worst) in sorted(groups.items()):
            print(f"  {owner} on {layer}: {count} shapes, up to {worst} nm past the die")
        for owner, layer, box in outside[:args.show]:
            print(f"  e.g. {owner} on {layer}: past the edge by {describe(box, (0, 0) + size)} nm")
        status |= bool(outside)
        if size != (round((die[2] - die[0]) * 1000 / dbu), round((die[3] - die[1]) * 1000 / dbu)):
            print("die-shapes: the LEF's SIZE differs from the DEF's die")
            status = 1
    print(f"die-shapes: {'PASS' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
