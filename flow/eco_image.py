#!/usr/bin/env python3
"""Picture of the release 1.1 ECO: the reader's area with the new cells and the refilled windows."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from unit_image import GLYPH_HEIGHT, TEXT_SCALE, Picture, read_def, read_lef_sizes  # noqa: E402

PALETTE = [
    (255, 255, 255),  # background
    (200, 200, 200),  # cells of release 1.0
    (150, 190, 235),  # fill put back in the windows
    (215, 40, 40),  # new logic cells
    (40, 40, 40),  # outlines and text
    (120, 120, 120),  # cell edges
]
BACKGROUND, OLD, FILL, NEW, INK, EDGE = range(len(PALETTE))
WIDTH = 1000
MARGIN = 10


def fail(message):
    sys.exit(f"eco_image: error: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the ECO")
    parser.add_argument("--lef", required=True, action="extend", nargs="+", help="cell and macro LEFs")
    parser.add_argument("--prefix", default="eco1_", help="name prefix of the ECO's logic cells")
    parser.add_argument("--fill-prefix", default="eco1_fill_", help="name prefix of the ECO's fill cells")
    parser.add_argument("--margin-um", type=float, default=30.0, help="space around the new cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    scale, die, components, _ = read_def(arguments.def_file)
    boxes = []
    for name, master, x, y, orientation in components:
        if x is None or master not in sizes:
            continue
        width, height = (size * scale for size in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name.startswith(arguments.fill_prefix):
            kind = FILL
        elif name.startswith(arguments.prefix):
            kind = NEW
        elif name.startswith("FILLER_"):
            continue
        else:
            kind = OLD
        boxes.append(((x, y, x + width, y + height), kind))
    new = [box for box, kind in boxes if kind == NEW]
    if not new:
        fail(f"no cell named {arguments.prefix}* in {arguments.def_file}")

    margin = arguments.margin_um * scale
    left = min(box[0] for box in new) - margin
    bottom = min(box[1] for box in new) - margin
    right = max(box[2] for box in new) + margin
    top = max(box[3] for box in new) + margin
    per_unit = (WIDTH - 2 * MARGIN) / (right - left)
    height = round((top - bottom) * per_unit) + 2 * MARGIN + GLYPH_HEIGHT * TEXT_SCALE + MARGIN
    picture = Picture(WIDTH, height, PALETTE)

    def pixels(box):
        x0, y0, x1, y1 = box
        return (MARGIN + round((x0 - left) * per_unit), MARGIN + round((top - y1) * per_unit),
                MARGIN + max(round((x1 - left) * per_unit), round((x0 - left) * per_unit) + 1),
                MARGIN + max(round((top - y0) * per_unit), round((top - y1) * per_unit) + 1))

    # New cells last, so that they stay on top.
    for wanted in (OLD, FILL, NEW):
        for box, kind in boxes:
            if kind != wanted or box[2] < left or box[0] > right or box[3] < bottom or box[1] > top:
                continue
            x0, y0, x1, y1 = pixels(box)
            picture.fill(x0, y0, x1, y1, kind)
            if kind == NEW:
                picture.frame(x0, y0, x1, y1, INK)
            elif x1 - x0 > 2:
                picture.fill(x1 - 1, y0, x1, y1, EDGE)

    bottom_edge = MARGIN + round((top - bottom) * per_unit)
    picture.frame(MARGIN - 1, MARGIN - 1, WIDTH - MARGIN + 1, bottom_edge + 1, INK)
    label = (f"x {left / scale:.0f}-{right / scale:.0f} um, y {bottom / scale:.0f}-{top / scale:.0f} um, "
             f"red new ({len(new)}), blue refill, grey 1.0")
    picture.text(MARGIN, bottom_edge + MARGIN, label, INK)
    picture.write_png(arguments.out)
    print(f"eco_image: {len(new)} new cells in a window of {(right - left) / scale:.0f} x "
          f"{(top - bottom) / scale:.0f} um, {WIDTH}x{height} px")


if __name__ == "__main__":
    main()
