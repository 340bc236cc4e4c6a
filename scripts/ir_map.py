#!/usr/bin/env python3
# Picture of one rail's static IR drop over the die, from the sign-off's terminal voltages
import argparse
import os
import struct
import sys
import zlib

import numpy

from ir_layers import Failure, fail, read_def, read_lefs, read_log, read_script, read_voltages, transform

# 5 x 7 glyphs, one row of five bits a byte, top row first, two more rows for descenders
GLYPHS = {
    " ": "00 00 00 00 00 00 00", ".": "00 00 00 00 00 0C 0C", ",": "00 00 00 00 0C 04 08",
    ":": "00 0C 0C 00 0C 0C 00", "-": "00 00 00 1F 00 00 00", "+": "00 04 04 1F 04 04 00",
    "(": "02 04 08 08 08 04 02", ")": "08 04 02 02 02 04 08", "%": "18 19 02 04 08 13 03",
    "/": "00 01 02 04 08 10 00", "=": "00 00 1F 00 1F 00 00", "x": "00 00 11 0A 04 0A 11",
    "0": "0E 11 13 15 19 11 0E", "1": "04 0C 04 04 04 04 0E", "2": "0E 11 01 02 04 08 1F",
    "3": "1F 02 04 02 01 11 0E", "4": "02 06 0A 12 1F 02 02", "5": "1F 10 1E 01 01 11 0E",
    "6": "06 08 10 1E 11 11 0E", "7": "1F 01 02 04 08 08 08", "8": "0E 11 11 0E 11 11 0E",
    "9": "0E 11 11 0F 01 02 0C",
    "A": "0E 11 11 11 1F 11 11", "B": "1E 11 11 1E 11 11 1E", "C": "0E 11 10 10 10 11 0E",
    "D": "1C 12 11 11 11 12 1C", "E": "1F 10 10 1E 10 10 1F", "F": "1F 10 10 1E 10 10 10",
    "G": "0E 11 10 17 11 11 0F", "H": "11 11 11 1F 11 11 11", "I": "0E 04 04 04 04 04 0E",
    "J": "07 02 02 02 02 12 0C", "K": "11 12 14 18 14 12 11", "L": "10 10 10 10 10 10 1F",
    "M": "11 1B 15 15 11 11 11", "N": "11 11 19 15 13 11 11", "O": "0E 11 11 11 11 11 0E",
    "P": "1E 11 11 1E 10 10 10", "Q": "0E 11 11 11 15 12 0D", "R": "1E 11 11 1E 14 12 11",
    "S": "0F 10 10 0E 01 01 1E", "T": "1F 04 04 04 04 04 04", "U": "11 11 11 11 11 11 0E",
    "V": "11 11 11 11 11 0A 04", "W": "11 11 11 15 15 15 0A", "X": "11 11 0A 04 0A 11 11",
    "Y": "11 11 11 0A 04 04 04", "Z": "1F 01 02 04 08 10 1F",
    "a": "00 00 0E 01 0F 11 0F", "b": "10 10 16 19 11 11 1E", "c": "00 00 0E 10 10 11 0E",
    "d": "01 01 0D 13 11 11 0F", "e": "00 00 0E 11 1F 10 0E", "f": "06 09 08 1C 08 08 08",
    "g": "00 00 0F 11 11 11 0F 01 0E", "h": "10 10 16 19 11 11 11", "i": "04 00 0C 04 04 04 0E",
    "j": "02 00 06 02 02 02 02 12 0C", "k": "10 10 12 14 18 14 12", "l": "0C 04 04 04 04 04 0E",
    "m": "00 00 1A 15 15 11 11", "n": "00 00 16 19 11 11 11", "o": "00 00 0E 11 11 11 0E",
    "p": "00 00 1E 11 11 11 1E 10 10", "q": "00 00 0F 11 11 11 0F 01 01", "r": "00 00 16 19 10 10 10",
    "s": "00 00 0E 10 0E 01 1E", "t": "08 08 1C 08 08 08 06", "u": "00 00 11 11 11 13 0D",
    "v": "00 00 11 11 11 0A 04", "w": "00 00 11 11 15 15 0A", "y": "00 00 11 11 11 11 0F 01 0E",
    "z": "00 00 1F 02 04 08 1F",
}

# Colour ramp from dark blue through green and yellow to red
RAMP = [(0.0, (48, 18, 59)), (0.15, (70, 107, 227)), (0.35, (27, 208, 213)), (0.5, (97, 252, 108)),
        (0.65, (210, 233, 53)), (0.8, (254, 155, 45)), (0.92, (218, 57, 7)), (1.0, (122, 4, 3))]
BACKGROUND = (24, 26, 30)
EMPTY = (52, 56, 64)
OUTLINE = (235, 237, 240)
TEXT = (230, 232, 236)
SOURCE = (255, 255, 255)
WORST = (255, 0, 200)


def colours(values):
    stops = numpy.array([stop for stop, colour in RAMP])
    table = numpy.array([colour for stop, colour in RAMP], dtype=float)
    result = numpy.empty(values.shape + (3,))
    for channel in range(3):
        result[..., channel] = numpy.interp(values, stops, table[:, channel])
    return result.round().astype(numpy.uint8)


class Canvas:
    def __init__(self, width, height):
        self.pixels = numpy.zeros((height, width, 3), dtype=numpy.uint8)
        self.pixels[:] = BACKGROUND

    def fill(self, x0, y0, x1, y1, colour):
        height, width = self.pixels.shape[:2]
        x0, x1 = max(0, int(x0)), min(width, int(x1))
        y0, y1 = max(0, int(y0)), min(height, int(y1))
        if x0 < x1 and y0 < y1:
            self.pixels[y0:y1, x0:x1] = colour

    def frame(self, x0, y0, x1, y1, colour, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def text(self, x, y, text, colour, scale=2):
        for character in text:
            glyph = GLYPHS.get(character, GLYPHS[" "])
            for row, bits in enumerate(int(value, 16) for value in glyph.split()):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * scale, y + row * scale, x + (column + 1) * scale,
                                  y + (row + 1) * scale, colour)
            x += 6 * scale
        return x

    def write_png(self, path, comment):
        height, width = self.pixels.shape[:2]
        raw = b"".join(b"\x00" + self.pixels[row].tobytes() for row in range(height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1", "replace")))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def nice_step(top):
    for step in (0.5, 1, 2, 2.5, 5, 10, 20):
        if top / step <= 6:
            return step
    return top / 5


def main():
    parser = argparse.ArgumentParser(description="Paint a rail's IR drop over the die.")
    parser.add_argument("--run", required=True, help="ir folder of a sign-off run")
    parser.add_argument("--net", required=True, choices=("VDD", "VSS"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology and SRAM LEF files")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--scale", type=float, default=3.3, help="pixels an um")
    args = parser.parse_args()

    stem = os.path.join(args.run, args.net)
    terminals = read_voltages(stem + ".voltage.csv", args.net)
    settings = read_script(stem + ".tcl")
    report = read_log(stem + ".log")
    tech = read_lefs(args.lef, args.net)
    layout = read_def(args.def_file, args.net, tech)
    supply = settings["volts"] if args.net != "VSS" else 0.0

    die = layout.die
    x = numpy.array([terminal[3] for terminal in terminals], dtype=float) / 1000
    y = numpy.array([terminal[4] for terminal in terminals], dtype=float) / 1000
    drop = numpy.abs(numpy.array([terminal[5] for terminal in terminals]) - supply) * 1000
    outside = (x < die[0] / 1000) | (x > die[2] / 1000) | (y < die[1] / 1000) | (y > die[3] / 1000)
    if outside.any():
        fail(f"{stem}.voltage.csv: {int(outside.sum())} terminals lie outside the die")
    worst = int(numpy.argmax(drop))
    sram_names = {name for name, master, origin, orient in layout.srams}
    is_sram = numpy.array([terminal[0].replace("\\", "") in sram_names for terminal in terminals])
    sram_drop = {terminal[0].replace("\\", ""): value for terminal, value, sram in zip(terminals, drop, is_sram) if sram}

    # Worst drop of the terminals in each bin
    columns = int(numpy.ceil((die[2] - die[0]) / 1000 / args.bin))
    rows = int(numpy.ceil((die[3] - die[1]) / 1000 / args.bin))
    column = numpy.minimum(((x - die[0] / 1000) / args.bin).astype(int), columns - 1)
    row = numpy.minimum(((y - die[1] / 1000) / args.bin).astype(int), rows - 1)
    grid = numpy.full(rows * columns, -1.0)
    cells = ~is_sram
    numpy.maximum.at(grid, (row * columns + column)[cells], drop[cells])
    grid = grid.reshape(rows, columns)
    top = float(drop.max())
    step = nice_step(top)
    scale_top = step * numpy.ceil(top / step)

    # Layout of the picture
    scale = args.scale
    margin = 24
    title_height = 40
    die_width = int(round((die[2] - die[0]) / 1000 * scale))
    die_height = int(round((die[3] - die[1]) / 1000 * scale))
    legend_x = margin + die_width + 30
    width = legend_x + 140
    height = title_height + die_height + 2 * margin + 34
    canvas = Canvas(width, height)
    left = margin
    bottom = title_height + margin + die_height

    def to_pixel(px, py):
        return left + (px - die[0] / 1000) * scale, bottom - (py - die[1] / 1000) * scale

    image = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    image[:] = EMPTY
    filled = grid >= 0
    image[filled] = colours(grid[filled] / scale_top)
    for bin_row in range(rows):
        y0 = bottom - (bin_row + 1) * args.bin * scale
        for bin_column in range(columns):
            x0 = left + bin_column * args.bin * scale
            canvas.fill(round(x0), round(y0), round(x0 + args.bin * scale), round(y0 + args.bin * scale),
                        image[bin_row, bin_column])
    canvas.frame(left - 1, bottom - die_height - 1, left + die_width + 1, bottom + 1, OUTLINE)

    # SRAMs, filled with the drop of their supply terminal
    for name, master, origin, orient in layout.srams:
        size = tech.macros[master]["size"]
        box = transform((0, 0) + size, origin, orient, size)
        x0, y1 = to_pixel(box[0] / 1000, box[1] / 1000)
        x1, y0 = to_pixel(box[2] / 1000, box[3] / 1000)
        if name in sram_drop:
            canvas.fill(round(x0), round(y0), round(x1), round(y1), colours(numpy.array([sram_drop[name] / scale_top]))[0])
        canvas.frame(round(x0), round(y0), round(x1), round(y1), OUTLINE)

    # Sources: landing squares as frames, whole pins as edge lines
    for layer, box in settings["sources"]:
        x0, y1 = to_pixel(box[0] / 1000, box[1] / 1000)
        x1, y0 = to_pixel(box[2] / 1000, box[3] / 1000)
        if (box[3] - box[1]) > 10 * (box[2] - box[0]):
            canvas.fill(round(x0), round(y0), round(x0) + 1, round(y1), SOURCE)
            canvas.fill(round(x1) - 1, round(y0), round(x1), round(y1), SOURCE)
        else:
            centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
            canvas.frame(round(centre_x) - 5, round(centre_y) - 5, round(centre_x) + 6, round(centre_y) + 6, SOURCE)
            canvas.frame(round(centre_x) - 4, round(centre_y) - 4, round(centre_x) + 5, round(centre_y) + 5,
                         BACKGROUND)

    # Worst terminal
    worst_x, worst_y = to_pixel(x[worst], y[worst])
    worst_x, worst_y = round(worst_x), round(worst_y)
    canvas.fill(worst_x - 10, worst_y - 1, worst_x + 11, worst_y + 2, WORST)
    canvas.fill(worst_x - 1, worst_y - 10, worst_x + 2, worst_y + 11, WORST)
    canvas.frame(worst_x - 6, worst_y - 6, worst_x + 7, worst_y + 7, WORST, 2)

    # Title and legend
    canvas.text(margin, 10, args.title, TEXT)
    canvas.text(margin, height - 38, f"Worst terminal per {args.bin:g} um bin, peak {top:.2f} mV "
                                     f"(log {report['worst'] * 1000:.2f})", TEXT)
    canvas.text(margin, height - 20, "SRAMs take the colour of their supply terminal", TEXT)
    bar_top = title_height + margin
    bar_height = die_height // 2
    values = numpy.linspace(1.0, 0.0, bar_height)
    for offset, colour in enumerate(colours(values)):
        canvas.fill(legend_x, bar_top + offset, legend_x + 18, bar_top + offset + 1, colour)
    canvas.frame(legend_x - 1, bar_top - 1, legend_x + 19, bar_top + bar_height + 1, OUTLINE)
    tick = 0.0
    while tick <= scale_top + 1e-9:
        tick_y = bar_top + round((1 - tick / scale_top) * (bar_height - 1))
        canvas.fill(legend_x + 19, tick_y, legend_x + 24, tick_y + 1, OUTLINE)
        canvas.text(legend_x + 28, tick_y - 7, f"{tick:g}", TEXT)
        tick += step
    canvas.text(legend_x, bar_top - 22, "mV", TEXT)
    key_y = bar_top + bar_height + 30
    canvas.fill(legend_x + 3, key_y + 6, legend_x + 16, key_y + 8, WORST)
    canvas.fill(legend_x + 9, key_y, legend_x + 11, key_y + 14, WORST)
    canvas.text(legend_x + 28, key_y, "worst", TEXT)
    canvas.frame(legend_x + 4, key_y + 30, legend_x + 15, key_y + 41, SOURCE)
    canvas.text(legend_x + 28, key_y + 29, "source", TEXT)
    canvas.frame(legend_x + 2, key_y + 58, legend_x + 17, key_y + 70, OUTLINE)
    canvas.text(legend_x + 28, key_y + 58, "SRAM", TEXT)
    canvas.fill(legend_x + 2, key_y + 86, legend_x + 17, key_y + 98, EMPTY)
    canvas.text(legend_x + 28, key_y + 86, "no cell", TEXT)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    canvas.write_png(args.out, f"Generated by scripts/ir_map.py (make ir-map) from {stem}.voltage.csv")
    instance, terminal = terminals[worst][0], terminals[worst][1]
    print(f"{args.out}: {width} x {height} px, {os.path.getsize(args.out)} bytes, {len(terminals)} terminals, "
          f"worst {instance} {terminal} {top:.3f} mV at ({x[worst]:.3f}, {y[worst]:.3f})")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"ir_map: {error}", file=sys.stderr)
        sys.exit(1)
    except OSError as error:
        print(f"ir_map: {error}", file=sys.stderr)
        sys.exit(1)
