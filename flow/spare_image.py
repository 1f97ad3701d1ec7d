#!/usr/bin/env python3
import argparse
import math
import re
import struct
import sys
import zlib

BACKGROUND = (255, 255, 255)
GREY = (185, 185, 185)
MACRO_FILL = (232, 232, 232)
OUTLINE = (40, 40, 40)
SPARE = (220, 20, 30)
MARKER = (0, 0, 0)

SPARE_NAME = re.compile(r"spare_r(\d+)_c(\d+)_([a-z][a-z0-9]*[a-z])(\d+)$")
FILL_PREFIX = "sg13g2_fill_"
MACRO_PREFIX = "RM_IHPSG13"

WIDTH = 1200
MARGIN = 8
SHADES = 4
BLUR = 0.5
FULL = 0.6
MARKER_RADIUS = 9


def fail(message):
    sys.exit(f"spare_image: error: {message}")


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# LEF
def expand_lefs(paths):
    lefs = []
    for path in paths:
        if path.endswith(".txt"):
            with open_text(path) as listing:
                lefs += listing.read().split()
        else:
            lefs.append(path)
    if not lefs:
        fail("no LEF files given")
    return lefs


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


# DEF
# Only the header and the components are read. The nets and their routing, most of the
# file, are not needed for the picture.
def read_def(path):
    scale = None
    die = None
    declared = None
    components = []
    statement = []
    inside = False

    with open_text(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue

            if not inside:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                    if len(numbers) < 4:
                        fail(f"unparsed DIEAREA: {line.strip()}")
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    inside = True
                continue

            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                if statement:
                    fail("COMPONENTS ends inside a statement")
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            components.append(parse_component(statement))
            statement = []

    if declared is None:
        fail(f"no COMPONENTS section in {path}")
    if inside and statement:
        fail(f"{path} ends inside a component")
    if scale is None or die is None:
        fail(f"no UNITS or DIEAREA in {path}")
    if len(components) != declared:
        fail(f"{len(components)} components read, {declared} declared")
    return scale, die, components


def parse_component(words):
    if words[0] != "-" or len(words) < 4:
        fail(f"unparsed component: {' '.join(words)}")
    name, master = words[1], words[2]
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            at = words.index(keyword)
            if at + 5 >= len(words) or words[at + 1] != "(" or words[at + 4] != ")":
                fail(f"unparsed placement: {' '.join(words)}")
            try:
                x, y = float(words[at + 2]), float(words[at + 3])
            except ValueError:
                fail(f"unparsed placement: {' '.join(words)}")
            return name, master, x, y, words[at + 5]
    return name, master, None, None, None


# PICTURE
class Picture:
    def __init__(self, width, height, palette):
        self.width = width
        self.height = height
        self.palette = palette
        self.pixels = bytearray(width * height)

    def fill(self, left, top, right, bottom, colour):
        left, top = max(left, 0), max(top, 0)
        right, bottom = min(right, self.width), min(bottom, self.height)
        for row in range(top, bottom):
            start = row * self.width
            self.pixels[start + left:start + right] = bytes([colour]) * max(right - left, 0)

    def frame(self, left, top, right, bottom, colour, thickness=1):
        self.fill(left, top, right, top + thickness, colour)
        self.fill(left, bottom - thickness, right, bottom, colour)
        self.fill(left, top, left + thickness, bottom, colour)
        self.fill(right - thickness, top, right, bottom, colour)

    def ring(self, x, y, radius, colour, thickness):
        inner = (radius - thickness + 0.5) ** 2
        outer = (radius + 0.5) ** 2
        for dy in range(-radius, radius + 1):
            for dx in range(-radius, radius + 1):
                column, row = x + dx, y + dy
                if inner < dx * dx + dy * dy <= outer and 0 <= column < self.width and 0 <= row < self.height:
                    self.pixels[row * self.width + column] = colour

    def write_png(self, path):
        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        raw = bytearray()
        for row in range(self.height):
            raw.append(0)
            raw += self.pixels[row * self.width:(row + 1) * self.width]
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
        palette = b"".join(bytes(colour) for colour in self.palette)
        try:
            with open(path, "wb") as png:
                png.write(b"\x89PNG\r\n\x1a\n")
                png.write(chunk(b"IHDR", header))
                png.write(chunk(b"PLTE", palette))
                png.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
                png.write(chunk(b"IEND", b""))
        except OSError as error:
            fail(f"cannot write {path}: {error.strerror}")


# Entry 0 is the background and entries 1 to SHADES the grey tints. The named colours follow.
def build_palette():
    colours = [BACKGROUND]
    for shade in range(1, SHADES + 1):
        alpha = shade / SHADES
        colours.append(tuple(round(b + (c - b) * alpha) for c, b in zip(GREY, BACKGROUND)))
    named = {}
    for label, colour in (("macro", MACRO_FILL), ("outline", OUTLINE), ("spare", SPARE),
                          ("marker", MARKER)):
        named[label] = len(colours)
        colours.append(colour)
    return colours, named


def draw(die, cells, macros, spares, centres, path):
    die_left, die_bottom, die_right, die_top = die
    die_width = WIDTH - 2 * MARGIN
    pixels_per_unit = die_width / (die_right - die_left)
    die_height = round((die_top - die_bottom) * pixels_per_unit)
    height = die_height + 2 * MARGIN

    palette, colour = build_palette()
    picture = Picture(WIDTH, height, palette)

    def column_of(x):
        return MARGIN + round((x - die_left) * pixels_per_unit)

    def row_of(y):
        return MARGIN + round((die_top - y) * pixels_per_unit)

    # Cell area per pixel
    # Each cell is widened by BLUR pixels on every side and its density scaled down to match.
    # That smooths the row pitch, which is close to one pixel and would otherwise beat with it.
    cover = [0.0] * (die_width * die_height)
    for x0, y0, x1, y1 in cells:
        left = (x0 - die_left) * pixels_per_unit - BLUR
        right = (x1 - die_left) * pixels_per_unit + BLUR
        top = (die_top - y1) * pixels_per_unit - BLUR
        bottom = (die_top - y0) * pixels_per_unit + BLUR
        density = (right - left - 2 * BLUR) * (bottom - top - 2 * BLUR) / ((right - left) * (bottom - top))
        for row in range(max(int(top), 0), min(int(bottom) + 1, die_height)):
            height_part = min(bottom, row + 1) - max(top, row)
            if height_part <= 0:
                continue
            for column in range(max(int(left), 0), min(int(right) + 1, die_width)):
                width_part = min(right, column + 1) - max(left, column)
                if width_part > 0:
                    cover[row * die_width + column] += width_part * height_part * density

    for row in range(die_height):
        base = (MARGIN + row) * WIDTH + MARGIN
        for column in range(die_width):
            total = cover[row * die_width + column]
            if total > 0.0:
                picture.pixels[base + column] = min(SHADES, max(1, round(total / FULL * SHADES)))

    for x0, y0, x1, y1 in macros:
        left, right, top, bottom = column_of(x0), column_of(x1), row_of(y1), row_of(y0)
        picture.fill(left, top, right, bottom, colour["macro"])
        picture.frame(left, top, right, bottom, colour["outline"], 2)

    # Spares and ties
    # Every cell covers at least one whole pixel, because most are narrower than a pixel.
    for x0, y0, x1, y1 in spares:
        left = MARGIN + math.floor((x0 - die_left) * pixels_per_unit)
        right = MARGIN + math.ceil((x1 - die_left) * pixels_per_unit)
        top = MARGIN + math.floor((die_top - y1) * pixels_per_unit)
        bottom = MARGIN + math.ceil((die_top - y0) * pixels_per_unit)
        picture.fill(left, top, max(right, left + 1), max(bottom, top + 1), colour["spare"])

    for x, y in centres:
        picture.ring(column_of(x), row_of(y), MARKER_RADIUS, colour["marker"], 2)

    picture.frame(MARGIN - 1, MARGIN - 1, MARGIN + die_width + 1, MARGIN + die_height + 1, colour["outline"])
    picture.write_png(path)
    return WIDTH, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", required=True, action="extend", nargs="+",
                        help="cell and macro LEFs, or .txt lists of them; repeatable")
    parser.add_argument("--out", required=True, help="PNG to write")
    arguments = parser.parse_args()

    sizes = read_lef_sizes(expand_lefs(arguments.lef))
    scale, die, components = read_def(arguments.def_file)

    # Cells to draw
    cells, macros, spares = [], [], []
    clusters = {}
    missing = set()
    for name, master, x, y, orientation in components:
        if master.startswith(FILL_PREFIX):
            continue
        if x is None:
            fail(f"component {name} is not placed")
        if master not in sizes:
            missing.add(master)
            continue
        width, height = (size * scale for size in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)

        if master.startswith(MACRO_PREFIX):
            macros.append(box)
        elif name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if match is None:
                fail(f"spare cell {name} does not follow spare_r<row>_c<column>_<short><n>")
            spares.append(box)
            clusters.setdefault((int(match[1]), int(match[2])), []).append(box)
        else:
            cells.append(box)
    if missing:
        fail(f"no LEF size for {len(missing)} masters, e.g. {sorted(missing)[:5]}")
    if not spares:
        fail(f"no spare cells in {arguments.def_file}")

    # Cluster centres
    centres = []
    for key in sorted(clusters):
        boxes = clusters[key]
        left = min(box[0] for box in boxes)
        bottom = min(box[1] for box in boxes)
        right = max(box[2] for box in boxes)
        top = max(box[3] for box in boxes)
        centres.append(((left + right) / 2, (bottom + top) / 2))

    width, height = draw(die, cells, macros, spares, centres, arguments.out)
    print(f"spare_image: {len(clusters)} clusters, {len(spares)} spare and tie cells drawn, "
          f"{width}x{height} px, {arguments.out}")


if __name__ == "__main__":
    main()
