"""Small picture of a routed top: its cells, and its tiles and SRAMs labelled.

Run with the KLayout Python module:
outline_picture.py --def FINAL.def --lef A.lef [--lef B.lef ...] --out PICTURE.png

Standard cells are grey, the tiles blue and the SRAMs orange, each macro
with its instance name (the SRAMs' without the u_ and .u_macro parts).
"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_picture import cell_sizes, components  # noqa: E402


def die_area(def_file):
    units = 1000.0
    for line in open(def_file):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            x1, y1, x2, y2 = [int(value) / units for value in match.groups()]
            return db.DBox(x1, y1, x2, y2)
    raise SystemExit("outline_picture: no DIEAREA in %s" % def_file)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("outline")
    cells, tiles, srams, outline, labels = [layout.layer(index, 0) for index in range(5)]
    die = die_area(args.def_file)
    top.shapes(outline).insert(db.DPath([die.p1, db.DPoint(die.right, die.bottom), die.p2,
                                         db.DPoint(die.left, die.top), die.p1], 4.0))
    counts = {"cells": 0, "tiles": 0, "SRAMs": 0}
    for name, master, x, y, orient in components(args.def_file):
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master == "des_tile":
            top.shapes(tiles).insert(box)
            label, size = name, 60.0
            counts["tiles"] += 1
        elif master.startswith("RM_IHPSG13_1P_"):
            top.shapes(srams).insert(box)
            label, size = re.sub(r"^u_|\.u_macro$", "", name), 28.0
            counts["SRAMs"] += 1
        else:
            top.shapes(cells).insert(box)
            counts["cells"] += 1
            continue
        # SRAMs stand upright, so their labels run up the macro.
        turn = 1 if height > 2 * width else 0
        text = db.DText(label, db.DTrans(turn, False, box.center().x, box.center().y))
        text.size = size
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        top.shapes(labels).insert(text)
    if not counts["tiles"] or not counts["SRAMs"]:
        print("outline_picture: no tile or no SRAM in %s" % args.def_file, file=sys.stderr)
        return 1

    layout_file = args.out + ".gds"
    layout.write(layout_file)
    view = lay.LayoutView()
    view.load_layout(layout_file, False)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-font", "1")
    view.clear_layers()
    for layer, color, fill in ((0, 0xb0b0b0, True), (1, 0x1f77b4, True), (2, 0xff7f0e, True),
                               (3, 0x000000, True), (4, 0x000000, False)):
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/0"
        props.fill_color = color
        props.frame_color = color
        props.text_color = 0x000000
        props.dither_pattern = 0 if fill else 1
        view.insert_layer(view.end_layers(), props)
    area = die.enlarged(20.0, 20.0)
    view.zoom_box(area)
    height = int(args.width * area.height() / area.width())
    view.save_image(args.out, args.width, height)
    os.remove(layout_file)
    print("outline_picture: %d cells, %d tiles, %d SRAMs, die %.2f x %.2f um" % (
        counts["cells"], counts["tiles"], counts["SRAMs"], die.width(), die.height()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
