"""Picture of an ECO's cells among the released cells of the routed top.

Run with the KLayout Python module: eco_picture.py --def FINAL.def
--lef CELLS.lef --cells 'eco_NAME_*' --register NAME --out PICTURE.png
"""

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def components(def_file):
    """Name, master, x, y and orientation of every placed component."""
    units = 1000.0
    inside = False
    text = ""
    for line in open(def_file):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            text += line
    for statement in text.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            yield name.replace("\\", ""), master, int(x) / units, int(y) / units, orient


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True, help="pattern of the ECO's cell names, or a name")
    parser.add_argument("--register", action="append", default=[])
    parser.add_argument("--margin", type=float, default=25.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    placed = []
    for name, master, x, y, orient in components(args.def_file):
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        eco = any(fnmatch.fnmatchcase(name, pattern) for pattern in args.cells) or name in args.register
        placed.append((eco, name in args.register, db.DBox(x, y, x + width, y + height)))
    boxes = [box for eco, _, box in placed if eco]
    if not boxes:
        print(f"eco_picture: no placed cell matches {args.cells}", file=sys.stderr)
        return 1
    area = db.DBox()
    for box in boxes:
        area += box
    area = area.enlarged(args.margin, args.margin)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = [layout.layer(index, 0) for index in range(3)]
    for eco, register, box in placed:
        if box.overlaps(area):
            top.shapes(layers[2 if register else 1 if eco else 0]).insert(box)

    layout_file = args.out + ".gds"
    layout.write(layout_file)
    view = lay.LayoutView()
    view.load_layout(layout_file, False)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for layer, color in zip(range(3), (0xb0b0b0, 0xd62728, 0x1f77b4)):
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/0"
        props.fill_color = color
        props.frame_color = 0x404040 if layer == 0 else color
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(area)
    width = 1000
    height = int(width * area.height() / area.width())
    view.save_image(args.out, width, height)
    os.remove(layout_file)
    print(f"eco_picture: {len(boxes)} ECO cells among {len(placed) - len(boxes)} released cells, "
          f"area {area.left:.1f} {area.bottom:.1f} {area.right:.1f} {area.top:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
