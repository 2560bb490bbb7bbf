#!/usr/bin/env python3
"""Static IR-drop maps of a sign-off run, one PNG for each supply rail."""

import argparse
import csv
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

MAP_PIXELS = 640
FONT_SCALE = 2
COLUMNS = ("Instance", "X location", "Y location", "Voltage")

# 5x8 glyphs with a descender row, a hex byte a row from the top, bit 4 leftmost
FONT_TABLE = """
00e11131519110e00 1040c040404040e00 20e11010204081f00 31f02040201110e00 402060a121f020200
51f101e0101110e00 60608101e11110e00 71f01020408080800 80e11110e11110e00 90e11110f01020c00
A0e11111f11111100 B1e11111e11111e00 C0e11101010110e00 D1c12111111121c00 E1f10101e10101f00
F1f10101e10101000 G0e11101711110f00 H1111111f11111100 I0e04040404040e00 J0702020202120c00
K1112141814121100 L1010101010101f00 M111b151511111100 N1111191513111100 O0e11111111110e00
P1e11111e10101000 Q0e11111115120d00 R1e11111e14121100 S0f10100e01011e00 T1f04040404040400
U1111111111110e00 V11111111110a0400 W1111111515150a00 X11110a040a111100 Y11110a0404040400
Z1f01020408101f00 a00000e010f110f00 b1010161911111e00 c00000e1010110e00 d01010d1311110f00
e00000e111f100e00 f0609081c08080800 g00000f11110f010e h1010161911111100 i04000c0404040e00
j020006020202120c k1010121418141200 l0c04040404040e00 m00001a1515111100 n0000161911111100
o00000e1111110e00 p00001e11111e1010 q00000f11110f0101 r0000161910101000 s00000f100e011e00
t08081c0808090600 u0000111111130d00 v00001111110a0400 w0000111115150a00 x0000110a040a1100
y00001111110f010e z00001f0204081f00 .00000000000c0c00 ,00000000000c0408 :000c0c000c0c0000
%1819020408130300 /0001020408100000 _0000000000001f00 -0000001f00000000 (0204080808040200
)0804020202040800 =00001f001f000000 +0004041f04040000 [0e08080808080e00 ]0e02020202020e00
?0e11010204000400
"""
GLYPHS = {entry[0]: [int(entry[1 + 2 * row:3 + 2 * row], 16) for row in range(8)] for entry in FONT_TABLE.split()}
GLYPHS[" "] = [0] * 8

# Palette
WHITE, BLACK, GREY, RAMP = 0, 1, 2, 3
RAMP_LEVELS = 250
RAMP_STOPS = [(0.0, (40, 30, 130)), (0.25, (30, 120, 220)), (0.5, (40, 190, 140)),
              (0.75, (240, 215, 40)), (1.0, (200, 30, 25))]


class MapError(Exception):
    pass


def read_survey(path):
    """Die box, macro boxes, net kinds and current-drawing instances from the sign-off survey table."""
    if not path.is_file():
        raise MapError(f"{path} is missing")
    units, die = None, None
    kinds, nets, masters, instances = {}, {}, {}, []
    master = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "block":
                units = float(fields[1])
                die = [float(value) / units for value in fields[3:7]]
            elif fields[0] == "master":
                master = fields[1]
                kinds[master] = fields[2]
                masters[master] = False
            elif fields[0] == "term":
                masters[master] |= fields[2] not in ("POWER", "GROUND")
            elif fields[0] == "instance":
                instances.append((fields[1].replace("\\", ""), fields[2], [float(value) for value in fields[4:8]]))
            elif fields[0] == "net":
                nets[fields[1]] = fields[2]
        except (IndexError, KeyError, ValueError):
            raise MapError(f"{path}:{number}: cannot read the line: {line[:80]}")
    if units is None or len(die) != 4:
        raise MapError(f"{path} has no block line with the die box")
    if not instances:
        raise MapError(f"{path} lists no instance")

    # Taps, fill and decaps draw no current, and sign-off leaves them out of the worst drop.
    loads = {name for name, cell, _ in instances if masters[cell]}
    macros = [[value / units for value in box] for _, cell, box in instances if kinds[cell] == "BLOCK"]
    return die, macros, nets, loads


def read_supply(path):
    """The power net's voltage that the solver was given."""
    if not path.is_file():
        raise MapError(f"{path} is missing, so the supply is not known (give --supply)")
    match = re.search(r'^set ::so::volts "?([0-9.eE+-]+)"?\s*$', path.read_text(), re.MULTILINE)
    if not match:
        raise MapError(f"{path} sets no ::so::volts, so the supply is not known (give --supply)")
    return float(match[1])


def read_voltages(path, die):
    """Instance names and the x, y in um and voltage of each pin row."""
    if not path.is_file():
        raise MapError(f"{path} is missing")
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if not header:
            raise MapError(f"{path} is empty")
        header = [name.strip() for name in header]
        if missing := [name for name in COLUMNS if name not in header]:
            raise MapError(f"{path} has no column {', '.join(missing)} (header: {','.join(header)})")
        where = [header.index(name) for name in COLUMNS]
        names, points = [], []
        for row in rows:
            number = rows.line_num
            try:
                if len(row) != len(header):
                    raise ValueError
                x, y, volts = (float(row[index]) for index in where[1:])
                if not all(map(math.isfinite, (x, y, volts))):
                    raise ValueError
            except ValueError:
                raise MapError(f"{path}:{number}: cannot read the line: {','.join(row)[:80]}")
            if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
                raise MapError(f"{path}:{number}: ({x:g}, {y:g}) lies outside the die, so the units are not um")
            names.append(row[where[0]].replace("\\", ""))
            points.append((x, y, volts))
    if not points:
        raise MapError(f"{path} has a header but no rows")
    return names, np.array(points)


def text_width(text):
    return len(text) * 6 * FONT_SCALE


def draw_text(image, text, left, top, colour=BLACK):
    for position, char in enumerate(text):
        rows = GLYPHS.get(char, GLYPHS["?"])
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits >> (4 - column) & 1:
                    y = top + row * FONT_SCALE
                    x = left + (position * 6 + column) * FONT_SCALE
                    image[y:y + FONT_SCALE, x:x + FONT_SCALE] = colour


def draw_box(image, left, top, right, bottom, colour, width=2):
    image[top:top + width, left:right] = colour
    image[bottom - width:bottom, left:right] = colour
    image[top:bottom, left:left + width] = colour
    image[top:bottom, right - width:right] = colour


def palette():
    colours = [(255, 255, 255), (0, 0, 0), (200, 200, 200)]
    for level in np.linspace(0, 1, RAMP_LEVELS):
        for (low, start), (high, end) in zip(RAMP_STOPS, RAMP_STOPS[1:]):
            if low <= level <= high:
                share = (level - low) / (high - low)
                colours.append(tuple(round(a + (b - a) * share) for a, b in zip(start, end)))
                break
    return bytes(value for colour in colours for value in colour)


def write_png(path, image, colours, note):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    height, width = image.shape
    rows = np.hstack([np.zeros((height, 1), np.uint8), image.astype(np.uint8)])
    path.write_bytes(b"\x89PNG\r\n\x1a\n"
                     + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
                     + chunk(b"PLTE", colours)
                     + chunk(b"tEXt", b"Comment\x00" + note.encode("latin-1", "replace"))
                     + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
                     + chunk(b"IEND", b""))


def shorten(text, limit):
    return text if len(text) <= limit else "..." + text[-(limit - 3):]


def draw_map(rail, drops, points, worst, supply, die, macros, source, bin_um):
    """Palette image of the worst drop in each bin over the die, with SRAM outlines, the worst point and a scale."""
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    scale = MAP_PIXELS / max(die_width, die_height)
    map_width, map_height = round(die_width * scale), round(die_height * scale)

    # Worst drop in each bin
    columns = max(1, math.ceil(die_width / bin_um))
    rows = max(1, math.ceil(die_height / bin_um))
    column = np.clip(((points[:, 0] - die[0]) / bin_um).astype(int), 0, columns - 1)
    row = np.clip(((points[:, 1] - die[1]) / bin_um).astype(int), 0, rows - 1)
    bins = np.full(rows * columns, -np.inf)
    np.maximum.at(bins, row * columns + column, drops)
    bins = bins.reshape(rows, columns)

    # Pixels, top row at the die's top edge
    x_um = (np.arange(map_width) + 0.5) / scale
    y_um = die_height - (np.arange(map_height) + 0.5) / scale
    pixel_bins = bins[np.clip((y_um / bin_um).astype(int), 0, rows - 1)[:, None],
                      np.clip((x_um / bin_um).astype(int), 0, columns - 1)[None, :]]
    # The scale spans the least to the worst drop, because a scale from zero leaves the spread in one colour.
    least = min(float(drops.min()), worst[1])
    span = max(worst[1] - least, 1e-9)
    levels = np.clip((np.nan_to_num(pixel_bins, neginf=least) - least) / span, 0, 1)
    map_image = np.where(np.isfinite(pixel_bins), RAMP + np.round(levels * (RAMP_LEVELS - 1)), GREY).astype(np.uint8)

    # Title lines
    worst_x, worst_y = worst[2]
    lines = [f"{rail} static IR drop: worst {worst[1] * 1e3:.3g} mV, {worst[0]:.3g} % of {supply:g} V",
             f"worst at ({worst_x:.1f}, {worst_y:.1f}) um, {shorten(worst[3], 40)}",
             f"sign-off {shorten(source, 60)}"]
    line_height = 10 * FONT_SCALE
    margin = 16
    map_top = margin + len(lines) * line_height + 8
    bar_left = margin + map_width + 24
    labels = [f"{(least + span * share) * 1e3:.3g} mV" for share in (1, 0.5, 0)]
    width = max(bar_left + 28 + max(map(text_width, labels)), margin + max(map(text_width, lines))) + margin
    height = map_top + map_height + margin
    image = np.full((height, width), WHITE, np.uint8)
    for index, line in enumerate(lines):
        draw_text(image, line, margin, margin + index * line_height)

    image[map_top:map_top + map_height, margin:margin + map_width] = map_image
    draw_box(image, margin - 1, map_top - 1, margin + map_width + 1, map_top + map_height + 1, BLACK, 1)

    # SRAM outlines
    for box in macros:
        left = margin + round((box[0] - die[0]) * scale)
        right = margin + round((box[2] - die[0]) * scale)
        top = map_top + round((die[3] - box[3]) * scale)
        bottom = map_top + round((die[3] - box[1]) * scale)
        draw_box(image, left, top, right, bottom, BLACK)

    # Worst point, a black ring with white edges
    centre_x = margin + (worst_x - die[0]) * scale
    centre_y = map_top + (die[3] - worst_y) * scale
    grid_y, grid_x = np.mgrid[0:height, 0:width]
    distance = np.hypot(grid_x + 0.5 - centre_x, grid_y + 0.5 - centre_y)
    image[(distance >= 6) & (distance <= 12)] = WHITE
    image[(distance >= 7.5) & (distance <= 10.5)] = BLACK

    # Colour scale
    bar = np.linspace(RAMP_LEVELS - 1, 0, map_height).round().astype(np.uint8) + RAMP
    image[map_top:map_top + map_height, bar_left:bar_left + 20] = bar[:, None]
    draw_box(image, bar_left - 1, map_top - 1, bar_left + 21, map_top + map_height + 1, BLACK, 1)
    for share, label in zip((0, 0.5, 1), labels):
        top = map_top + round(share * (map_height - 1)) - 7 * FONT_SCALE // 2
        top = min(max(top, map_top), map_top + map_height - 7 * FONT_SCALE)
        draw_text(image, label, bar_left + 28, top)
    return image


def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop of a sign-off run's ir/ files.")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder")
    parser.add_argument("--out", required=True, type=Path, help="folder for the PNG files")
    parser.add_argument("--name", default="ir", help="file name stem (default ir, giving ir_VDD.png)")
    parser.add_argument("--rails", default="VDD,VSS", help="supply nets, with commas between them")
    parser.add_argument("--supply", type=float, help="supply in V, instead of the one in ir/NET.tcl")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um (default 2)")
    args = parser.parse_args()

    try:
        if not args.signoff.is_dir():
            raise MapError(f"{args.signoff} is not a folder")
        die, macros, kinds, loads = read_survey(args.signoff / "placement" / "survey.tsv")

        # Every rail is read before any picture is written.
        rails = []
        for rail in args.rails.split(","):
            if rail not in kinds:
                raise MapError(f"{rail} is no supply net of the survey (it has {', '.join(sorted(kinds)) or 'none'})")
            stem = re.sub(r"[^\w.!-]", "_", rail)
            folder = args.signoff / "ir"
            supply = args.supply or read_supply(folder / f"{stem}.tcl")
            names, points = read_voltages(folder / f"{stem}.voltage.csv", die)
            level = supply if kinds[rail] == "POWER" else 0.0
            drops = np.abs(points[:, 2] - level)
            counted = np.array([name in loads for name in names])
            if not counted.any():
                raise MapError(f"{folder / stem}.voltage.csv has no row of a cell that draws current")
            index = int(np.argmax(np.where(counted, drops, -np.inf)))
            worst = (100 * drops[index] / supply, drops[index], points[index, :2], names[index])
            rails.append((rail, drops, points, worst, supply, len(names)))

        source = str(args.signoff.resolve())
        args.out.mkdir(parents=True, exist_ok=True)
        for rail, drops, points, worst, supply, count in rails:
            image = draw_map(rail, drops, points, worst, supply, die, macros, source, args.bin)
            path = args.out / f"{args.name}_{rail}.png"
            write_png(path, image, palette(), f"drawn by scripts/ir_map.py from {source}")
            print(f"{rail}: worst {worst[1] * 1e3:.4g} mV ({worst[0]:.3g} % of {supply:g} V) at {worst[3]} "
                  f"({worst[2][0]:g}, {worst[2][1]:g}), {count} rows -> {path}")
    except MapError as error:
        print(f"ir_map: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
