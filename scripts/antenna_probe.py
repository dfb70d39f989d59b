#!/usr/bin/env python3
"""Write a DEF of one tile whose input is reached by a long Metal3 wire that joins its driver only on Metal4."""

import argparse
import re
import sys

TILE_ORIGIN = (20.0, 60.0)
WIRE_Y = 40.0
DRIVER_Y = 20.0


def pin_rects(lef_file, macro, pin):
    """The pin's (layer, x1, y1, x2, y2) and whether the pin has a gate area."""
    text = open(lef_file).read()
    macro_match = re.search(r"\nMACRO %s\n(.*?)\nEND %s\n" % (re.escape(macro), re.escape(macro)), text, re.S)
    if not macro_match:
        sys.exit("%s has no macro %s" % (lef_file, macro))
    pin_pattern = r"\n *PIN %s\n(.*?)\n *END %s\n" % (re.escape(pin), re.escape(pin))
    pin_match = re.search(pin_pattern, macro_match.group(1), re.S)
    if not pin_match:
        sys.exit("%s has no pin %s" % (macro, pin))
    rects = []
    layer = None
    for line in pin_match.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append((layer,) + tuple(float(word) for word in words[1:5]))
    size = re.search(r"\n *SIZE (\S+) BY (\S+) ;", macro_match.group(1))
    return rects, "ANTENNAGATEAREA" in pin_match.group(1), (float(size.group(1)), float(size.group(2)))


def grid(value):
    return round(value / 0.005) * 0.005


def units(value):
    return int(round(value * 1000))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--tile", default="des_tile")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--driver", default="sg13g2_buf_4")
    parser.add_argument("--length", type=float, default=1000.0, help="Metal3 run in um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Tile input on the south edge
    rects, has_gate, tile_size = pin_rects(arguments.tile_lef, arguments.tile, arguments.pin)
    south = [rect for rect in rects if rect[0] == "Metal2" and rect[2] == 0.0]
    if not has_gate or not south:
        sys.exit("%s is not an input with a gate area and a Metal2 shape on the south edge" % arguments.pin)
    _, x1, y1, x2, y2 = south[0]
    pin_x = TILE_ORIGIN[0] + (x1 + x2) / 2
    pin_y = TILE_ORIGIN[1] + (y1 + y2) / 2
    far_x = pin_x + arguments.length

    # Driver output under the far end
    driver_rects, _, _ = pin_rects(arguments.cell_lef, arguments.driver, "X")
    tall = [rect for rect in driver_rects if rect[0] == "Metal1" and rect[4] - rect[2] >= 0.5]
    if not tall:
        sys.exit("%s has no upright Metal1 shape on its output" % arguments.driver)
    _, x1, y1, x2, y2 = tall[0]
    driver_origin = (far_x - grid((x1 + x2) / 2), DRIVER_Y - grid((y1 + y2) / 2))

    die = (far_x + 20.0, TILE_ORIGIN[1] + tile_size[1] + 20.0)
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN antenna_probe ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( %d %d ) ;" % (units(die[0]), units(die[1])),
        "COMPONENTS 2 ;",
        "    - u_tile0 %s + FIXED ( %d %d ) N ;" % (arguments.tile, units(TILE_ORIGIN[0]), units(TILE_ORIGIN[1])),
        "    - u_driver %s + FIXED ( %d %d ) N ;" % (
            arguments.driver, units(driver_origin[0]), units(driver_origin[1])),
        "END COMPONENTS",
        "NETS 1 ;",
        "    - probe ( u_tile0 %s ) ( u_driver X ) + USE SIGNAL" % arguments.pin,
        "      + ROUTED Metal2 ( %d %d ) ( * %d )" % (units(pin_x), units(pin_y), units(WIRE_Y)),
        "      NEW Metal2 ( %d %d ) Via2_YX" % (units(pin_x), units(WIRE_Y)),
        "      NEW Metal3 ( %d %d ) ( %d * )" % (units(pin_x), units(WIRE_Y), units(far_x)),
        "      NEW Metal3 ( %d %d ) Via3_XY" % (units(far_x), units(WIRE_Y)),
        "      NEW Metal4 ( %d %d ) ( * %d )" % (units(far_x), units(WIRE_Y), units(DRIVER_Y)),
        "      NEW Metal3 ( %d %d ) Via3_XY" % (units(far_x), units(DRIVER_Y)),
        "      NEW Metal2 ( %d %d ) Via2_YX" % (units(far_x), units(DRIVER_Y)),
        "      NEW Metal1 ( %d %d ) Via1_YY ;" % (units(far_x), units(DRIVER_Y)),
        "END NETS",
        "END DESIGN",
    ]
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("wrote %s: %s of %s, %.0f um of Metal3, driver %s joined on Metal4" % (
        arguments.out, arguments.pin, arguments.tile, arguments.length, arguments.driver))


if __name__ == "__main__":
    main()
