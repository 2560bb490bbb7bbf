#!/usr/bin/env python3
"""Print the [power] feed points of the bump pattern for a DEF's die, as TOML."""
import re
import sys

BUMP_PITCH = 50.0
# Outer pad centres stay this far inside the die edge, with room for their straps.
BUMP_MARGIN = 20.0
# Strap centres under a bump's 16 um pad, from flow/pdn.tcl: two VDD straps
# west of the column's centre line on M9 and two south of the row's on M8,
# and two VSS straps east and north. A bump feeds its net at the four
# crossings of these straps under its pad, where the M8 to M9 vias stand.
STRAP_OFFSETS = (2.2, 6.6)


def die_size(def_path):
    with open(def_path) as handle:
        text = handle.read(1 << 20)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x0, y0, x1, y1 = (int(value) / units for value in box.groups())
    return x1 - x0, y1 - y0


def bump_start(size):
    """First bump of a grid centred on the die, as flow/pdn.tcl places it."""
    steps = int((size - 2 * BUMP_MARGIN) // BUMP_PITCH)
    return (size - steps * BUMP_PITCH) / 2


def feed_points(width, height):
    points = {"VDD": [], "VSS": []}
    start_x = bump_start(width)
    start_y = bump_start(height)
    column = 0
    while start_x + column * BUMP_PITCH < width:
        x = round(start_x + column * BUMP_PITCH, 3)
        row = 0
        while start_y + row * BUMP_PITCH < height:
            y = round(start_y + row * BUMP_PITCH, 3)
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            side = -1 if net == "VDD" else 1
            for x_offset in STRAP_OFFSETS:
                for y_offset in STRAP_OFFSETS:
                    points[net].append((round(x + side * x_offset, 3), round(y + side * y_offset, 3)))
            row += 1
        column += 1
    return points


def main():
    width, height = die_size(sys.argv[1])
    points = feed_points(width, height)
    per_bump = len(STRAP_OFFSETS) ** 2
    print(f"# {len(points['VDD']) // per_bump} VDD and {len(points['VSS']) // per_bump} VSS bumps on a die of {width:.3f} x {height:.3f} um")
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["M9", {x}, {y}]' for x, y in points[net])
        print(f"sources.{net} = [{entries}]")


if __name__ == "__main__":
    main()
