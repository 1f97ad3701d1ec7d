#!/usr/bin/env python3
import argparse
import struct
import sys
import time
import zlib
from collections import Counter, deque

# UNITS
# Name prefixes are matched in order. Synchronizers all sit inside the two FIFOs.
UNITS = [
    ("lane 0", (31, 119, 180), ("u_lane0.",)),
    ("lane 1", (255, 127, 14), ("u_lane1.",)),
    ("configuration", (44, 160, 44), ("u_config.",)),
    ("parser, reader", (214, 39, 40), ("u_parser", "u_reader.")),
    ("judge", (227, 119, 194), ("u_judge.",)),
    ("formatter, output queue", (148, 103, 189), ("u_formatter.", "u_output_queue.")),
    ("crossings", (23, 190, 207), ("u_packet_fifo.", "u_status_fifo.", "u_reset_")),
]
UNASSIGNED = len(UNITS)
GREY = (150, 150, 150)
BACKGROUND = (255, 255, 255)
MACRO_FILL = (232, 232, 232)
OUTLINE = (40, 40, 40)

FLOW_PREFIXES = ("clkbuf_", "clk_mac_delay", "rebuffer", "fanout", "hold", "input", "output",
                 "load_slew", "port_buffer", "max_cap", "scan_")
TIE_MASTERS = ("sg13g2_tiehi", "sg13g2_tielo")

# Nets wider than this, such as an unbuffered reset, say little about where a cell belongs.
VOTING_PINS = 64

WIDTH = 900
MARGIN = 8
SHADES = 4
BLUR = 0.5
FULL = 0.6


def fail(message):
    sys.exit(f"unit_image: error: {message}")


# LEF
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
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
def read_def(path):
    scale = None
    die = None
    components = []
    nets = []
    declared = {}
    section = None
    statement = []
    header_done = False

    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue

            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    fail(f"{section} ends inside a statement")
                section = None
                continue

            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                components.append(parse_component(statement))
                statement = []
                continue

            # Only the connections before the first '+' are kept. The routing that follows
            # runs to the closing ';', which is the last word of its line.
            if words[0] == "-":
                statement = words[1:]
                header_done = False
            elif not header_done:
                statement.extend(words)
            if not header_done and "+" in statement:
                del statement[statement.index("+"):]
                header_done = True
            if words[-1] == ";":
                if statement and statement[-1] == ";":
                    statement.pop()
                nets.append(parse_net(statement))
                statement = []
                header_done = True

    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            fail(f"no {name} section in {path}")
    if scale is None or die is None:
        fail(f"no UNITS or DIEAREA in {path}")
    if len(components) != declared["COMPONENTS"]:
        fail(f"{len(components)} components read, {declared['COMPONENTS']} declared")
    if len(nets) != declared["NETS"]:
        fail(f"{len(nets)} nets read, {declared['NETS']} declared")
    return scale, die, components, nets


def parse_component(words):
    if words[0] != "-" or len(words) < 4:
        fail(f"unparsed component: {' '.join(words)}")
    name, master = words[1], words[2]
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            at = words.index(keyword)
            if words[at + 1] != "(" or words[at + 4] != ")":
                fail(f"unparsed placement: {' '.join(words)}")
            return name, master, float(words[at + 2]), float(words[at + 3]), words[at + 5]
    return name, master, None, None, None


def parse_net(words):
    if not words:
        fail("net without a name")
    name = words[0]
    pins = []
    at = 1
    while at < len(words):
        if words[at] != "(" or at + 3 >= len(words) or words[at + 3] != ")":
            fail(f"unparsed connection in net {name}: {' '.join(words[at:at + 6])}")
        pins.append(words[at + 1])
        at += 4
    return name, pins


# ASSIGNMENT
def seed_unit(name):
    for unit, (_, _, prefixes) in enumerate(UNITS):
        if name.startswith(prefixes):
            return unit
    return None


def kind_of(name, master):
    if master in TIE_MASTERS:
        return "tie"
    if name.startswith("_") and name.endswith("_"):
        return "synthesized"
    if name.startswith(FLOW_PREFIXES):
        return "flow"
    return "named"


def assign(names, nets):
    index = {name: number for number, name in enumerate(names)}
    unit = [seed_unit(name) for name in names]
    fixed = [label is not None for label in unit]

    members = []
    cell_nets = [[] for _ in names]
    wide = 0
    for _, pins in nets:
        cells = sorted({index[pin] for pin in pins if pin in index})
        if len(cells) > VOTING_PINS:
            wide += 1
        if len(cells) < 2 or len(cells) > VOTING_PINS:
            continue
        for cell in cells:
            cell_nets[cell].append(len(members))
        members.append(cells)

    # Each net shares one vote among the other cells on it, so a wide net weighs no more
    # than a two-pin one.
    def majority(cell):
        votes = [0.0] * len(UNITS)
        for net in cell_nets[cell]:
            cells = members[net]
            weight = 1.0 / (len(cells) - 1)
            for other in cells:
                if other != cell and unit[other] is not None:
                    votes[unit[other]] += weight
        best = max(votes)
        if best == 0.0:
            return unit[cell]
        if unit[cell] is not None and votes[unit[cell]] >= best - 1e-9:
            return unit[cell]
        return next(label for label, vote in enumerate(votes) if vote >= best - 1e-9)

    queue = deque(cell for cell in range(len(names)) if not fixed[cell])
    queued = [not flag for flag in fixed]
    updates = 0
    limit = 50 * len(names)
    while queue:
        cell = queue.popleft()
        queued[cell] = False
        label = majority(cell)
        if label == unit[cell]:
            continue
        unit[cell] = label
        updates += 1
        if updates > limit:
            fail(f"assignment did not settle after {limit} updates")
        for net in cell_nets[cell]:
            for other in members[net]:
                if not fixed[other] and not queued[other]:
                    queued[other] = True
                    queue.append(other)

    # Cells whose final vote is tied keep the label they reached first
    tied = 0
    for cell in range(len(names)):
        if fixed[cell] or unit[cell] is None:
            continue
        votes = Counter()
        for net in cell_nets[cell]:
            cells = members[net]
            for other in cells:
                if other != cell and unit[other] is not None:
                    votes[unit[other]] += 1.0 / (len(cells) - 1)
        ranked = votes.most_common(2)
        if len(ranked) == 2 and ranked[1][1] >= ranked[0][1] - 1e-9:
            tied += 1

    statistics = {"updates": updates, "voting nets": len(members), "wide nets": wide, "tied": tied}
    return [UNASSIGNED if label is None else label for label in unit], statistics


# FONT
# Rows top to bottom, baseline on the seventh row, descenders on the eighth.
GLYPHS = {
    " ": ".....|.....|.....|.....|.....|.....|.....|.....",
    "a": ".....|.....|.###.|....#|.####|#...#|.####|.....",
    "b": "#....|#....|#.##.|##..#|#...#|#...#|####.|.....",
    "c": ".....|.....|.###.|#....|#....|#...#|.###.|.....",
    "d": "....#|....#|.##.#|#..##|#...#|#...#|.####|.....",
    "e": ".....|.....|.###.|#...#|#####|#....|.###.|.....",
    "f": "..##.|.#..#|.#...|###..|.#...|.#...|.#...|.....",
    "g": ".....|.....|.####|#...#|#...#|.####|....#|.###.",
    "h": "#....|#....|#.##.|##..#|#...#|#...#|#...#|.....",
    "i": "..#..|.....|.##..|..#..|..#..|..#..|.###.|.....",
    "j": "...#.|.....|..##.|...#.|...#.|...#.|#..#.|.##..",
    "k": "#....|#....|#..#.|#.#..|##...|#.#..|#..#.|.....",
    "l": ".##..|..#..|..#..|..#..|..#..|..#..|.###.|.....",
    "m": ".....|.....|##.#.|#.#.#|#.#.#|#...#|#...#|.....",
    "n": ".....|.....|#.##.|##..#|#...#|#...#|#...#|.....",
    "o": ".....|.....|.###.|#...#|#...#|#...#|.###.|.....",
    "p": ".....|.....|####.|#...#|#...#|####.|#....|#....",
    "q": ".....|.....|.####|#...#|#...#|.####|....#|....#",
    "r": ".....|.....|#.##.|##..#|#....|#....|#....|.....",
    "s": ".....|.....|.####|#....|.###.|....#|####.|.....",
    "t": ".#...|.#...|###..|.#...|.#...|.#..#|..##.|.....",
    "u": ".....|.....|#...#|#...#|#...#|#..##|.##.#|.....",
    "v": ".....|.....|#...#|#...#|#...#|.#.#.|..#..|.....",
    "w": ".....|.....|#...#|#...#|#.#.#|#.#.#|.#.#.|.....",
    "x": ".....|.....|#...#|.#.#.|..#..|.#.#.|#...#|.....",
    "y": ".....|.....|#...#|#...#|#...#|.####|....#|.###.",
    "z": ".....|.....|#####|...#.|..#..|.#...|#####|.....",
    "0": ".###.|#...#|#..##|#.#.#|##..#|#...#|.###.|.....",
    "1": "..#..|.##..|..#..|..#..|..#..|..#..|.###.|.....",
    "2": ".###.|#...#|....#|...#.|..#..|.#...|#####|.....",
    "3": "#####|...#.|..#..|...#.|....#|#...#|.###.|.....",
    "4": "...#.|..##.|.#.#.|#..#.|#####|...#.|...#.|.....",
    "5": "#####|#....|####.|....#|....#|#...#|.###.|.....",
    "6": "..##.|.#...|#....|####.|#...#|#...#|.###.|.....",
    "7": "#####|....#|...#.|..#..|.#...|.#...|.#...|.....",
    "8": ".###.|#...#|#...#|.###.|#...#|#...#|.###.|.....",
    "9": ".###.|#...#|#...#|.####|....#|...#.|.##..|.....",
    "A": ".###.|#...#|#...#|#####|#...#|#...#|#...#|.....",
    "M": "#...#|##.##|#.#.#|#.#.#|#...#|#...#|#...#|.....",
    "R": "####.|#...#|#...#|####.|#.#..|#..#.|#...#|.....",
    "S": ".###.|#...#|#....|.###.|....#|#...#|.###.|.....",
    ",": ".....|.....|.....|.....|.....|.##..|..#..|.#...",
    "-": ".....|.....|.....|#####|.....|.....|.....|.....",
    ".": ".....|.....|.....|.....|.....|.##..|.##..|.....",
    "(": "...#.|..#..|.#...|.#...|.#...|..#..|...#.|.....",
    ")": ".#...|..#..|...#.|...#.|...#.|..#..|.#...|.....",
}
GLYPH_WIDTH = 5
GLYPH_HEIGHT = 8
TEXT_SCALE = 2
ADVANCE = (GLYPH_WIDTH + 1) * TEXT_SCALE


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

    def text(self, left, top, words, colour):
        for character in words:
            if character not in GLYPHS:
                fail(f"no glyph for {character!r}")
            for row, bits in enumerate(GLYPHS[character].split("|")):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        x = left + column * TEXT_SCALE
                        y = top + row * TEXT_SCALE
                        self.fill(x, y, x + TEXT_SCALE, y + TEXT_SCALE, colour)
            left += ADVANCE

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
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            png.write(chunk(b"IHDR", header))
            png.write(chunk(b"PLTE", palette))
            png.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
            png.write(chunk(b"IEND", b""))


def build_palette():
    # Entry 0 is the background, then SHADES tints for each unit and for grey, then the
    # macro fill and the outline.
    colours = [BACKGROUND]
    for colour in [entry[1] for entry in UNITS] + [GREY]:
        for shade in range(1, SHADES + 1):
            alpha = shade / SHADES
            colours.append(tuple(round(b + (c - b) * alpha) for c, b in zip(colour, BACKGROUND)))
    colours.append(MACRO_FILL)
    colours.append(OUTLINE)
    return colours


def shade_index(unit, shade):
    return 1 + unit * SHADES + shade - 1


def legend_layout(width, grey):
    entries = [(entry[0], shade_index(unit, SHADES)) for unit, entry in enumerate(UNITS)]
    if grey:
        entries.append(("unassigned", shade_index(UNASSIGNED, SHADES)))
    entries.append(("SRAM macro", None))
    swatch = GLYPH_HEIGHT * TEXT_SCALE - 4
    rows = [[]]
    x = MARGIN
    for label, colour in entries:
        span = swatch + 6 + len(label) * ADVANCE + 18
        if x + span > width - MARGIN and rows[-1]:
            rows.append([])
            x = MARGIN
        rows[-1].append((x, label, colour))
        x += span
    return rows, swatch


def draw(die, scale, placed, macros, units, path):
    die_left, die_bottom, die_right, die_top = die
    pixels_per_unit = (WIDTH - 2 * MARGIN) / (die_right - die_left)
    die_width = WIDTH - 2 * MARGIN
    die_height = round((die_top - die_bottom) * pixels_per_unit)
    rows, swatch = legend_layout(WIDTH, UNASSIGNED in units)
    line_height = GLYPH_HEIGHT * TEXT_SCALE + 6
    height = MARGIN + die_height + MARGIN + len(rows) * line_height + MARGIN

    palette = build_palette()
    macro_fill = len(palette) - 2
    outline = len(palette) - 1
    picture = Picture(WIDTH, height, palette)

    # Cell area per pixel and unit
    # Each cell is widened by BLUR pixels on every side and its density scaled down to match.
    # That smooths the row pitch, which is close to one pixel and would otherwise beat with it.
    cover = [[0.0] * (die_width * die_height) for _ in range(len(UNITS) + 1)]
    for (x0, y0, x1, y1), unit in zip(placed, units):
        left = (x0 - die_left) * pixels_per_unit - BLUR
        right = (x1 - die_left) * pixels_per_unit + BLUR
        top = (die_top - y1) * pixels_per_unit - BLUR
        bottom = (die_top - y0) * pixels_per_unit + BLUR
        density = (right - left - 2 * BLUR) * (bottom - top - 2 * BLUR) / ((right - left) * (bottom - top))
        plane = cover[unit]
        for row in range(max(int(top), 0), min(int(bottom) + 1, die_height)):
            height_part = min(bottom, row + 1) - max(top, row)
            if height_part <= 0:
                continue
            for column in range(max(int(left), 0), min(int(right) + 1, die_width)):
                width_part = min(right, column + 1) - max(left, column)
                if width_part > 0:
                    plane[row * die_width + column] += width_part * height_part * density

    # A pixel takes the colour of the unit with the most cell area in it, tinted by how full
    # it is. Tints are coarse to keep the palette PNG small.
    for row in range(die_height):
        base = (MARGIN + row) * WIDTH + MARGIN
        for column in range(die_width):
            at = row * die_width + column
            best = 0.0
            best_unit = 0
            total = 0.0
            for unit in range(len(UNITS) + 1):
                value = cover[unit][at]
                total += value
                if value > best:
                    best = value
                    best_unit = unit
            if total > 0.0:
                shade = min(SHADES, max(1, round(total / FULL * SHADES)))
                picture.pixels[base + column] = shade_index(best_unit, shade)

    for x0, y0, x1, y1 in macros:
        left = MARGIN + round((x0 - die_left) * pixels_per_unit)
        right = MARGIN + round((x1 - die_left) * pixels_per_unit)
        top = MARGIN + round((die_top - y1) * pixels_per_unit)
        bottom = MARGIN + round((die_top - y0) * pixels_per_unit)
        picture.fill(left, top, right, bottom, macro_fill)
        picture.frame(left, top, right, bottom, outline, 2)

    picture.frame(MARGIN - 1, MARGIN - 1, MARGIN + die_width + 1, MARGIN + die_height + 1, outline)

    # Legend
    top = MARGIN + die_height + MARGIN
    for row in rows:
        for x, label, colour in row:
            swatch_top = top + 2
            if colour is None:
                picture.fill(x, swatch_top, x + swatch, swatch_top + swatch, macro_fill)
                picture.frame(x, swatch_top, x + swatch, swatch_top + swatch, outline, 2)
            else:
                picture.fill(x, swatch_top, x + swatch, swatch_top + swatch, colour)
            picture.text(x + swatch + 6, top, label, outline)
        top += line_height

    picture.write_png(path)
    return WIDTH, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", required=True, action="extend", nargs="+",
                        help="technology, cell and macro LEFs; repeatable")
    parser.add_argument("--out", required=True, help="PNG to write")
    arguments = parser.parse_args()
    start = time.monotonic()

    sizes = read_lef_sizes(arguments.lef)
    scale, die, components, nets = read_def(arguments.def_file)
    read_time = time.monotonic() - start

    # Cells to draw
    names, placed, kinds, macros = [], [], [], []
    missing = set()
    for name, master, x, y, orientation in components:
        if name.startswith("FILLER_"):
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
        if master.startswith("RM_IHPSG13"):
            macros.append(box)
        names.append(name)
        placed.append(box)
        kinds.append(kind_of(name, master))
    if missing:
        fail(f"no LEF size for {len(missing)} masters, e.g. {sorted(missing)[:5]}")

    units, statistics = assign(names, nets)
    assign_time = time.monotonic() - start - read_time

    cells = [(box, unit) for box, unit, kind in zip(placed, units, kinds) if box not in macros]
    width, height = draw(die, scale, [cell[0] for cell in cells], macros, [cell[1] for cell in cells],
                         arguments.out)

    # Report
    table = Counter((unit, kind) for unit, kind in zip(units, kinds))
    kinds_shown = ("named", "synthesized", "flow", "tie")
    print(f"{'unit':<26}{'named':>8}{'synth':>8}{'flow':>8}{'tie':>8}{'total':>8}")
    for unit, label in enumerate([entry[0] for entry in UNITS] + ["unassigned"]):
        counts = [table[(unit, kind)] for kind in kinds_shown]
        print(f"{label:<26}" + "".join(f"{count:>8}" for count in counts) + f"{sum(counts):>8}")
    unassigned = sum(1 for unit in units if unit == UNASSIGNED)
    print(f"{statistics['voting nets']} nets vote, {statistics['wide nets']} wider than {VOTING_PINS} "
          f"cells left out, {statistics['updates']} label updates, {statistics['tied']} cells on a tied vote")
    print(f"unit_image: {len(names)} cells, {len(macros)} macros, {unassigned} unassigned, "
          f"{width}x{height} px, read {read_time:.1f} s, "
          f"assign {assign_time:.1f} s, total {time.monotonic() - start:.1f} s")


if __name__ == "__main__":
    main()
