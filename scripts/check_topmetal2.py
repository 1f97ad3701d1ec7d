#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db

# GDS numbers of TopVia2 and TopMetal2 in the IHP SG13G2 layer map.
FORBIDDEN = {"TopVia2": 133, "TopMetal2": 134}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="layout to check")
    arguments = parser.parse_args()
    if not Path(arguments.gds).is_file():
        print(f"check_topmetal2: FAIL {arguments.gds} is missing")
        return 1

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    failed = 0
    for info_index in layout.layer_indexes():
        info = layout.get_info(info_index)
        name = next((name for name, number in FORBIDDEN.items() if number == info.layer), None)
        if name is None:
            continue
        shapes = sum(1 for _ in top.begin_shapes_rec(info_index))
        if shapes:
            print(f"check_topmetal2: FAIL {shapes} shapes on {name} ({info.layer}/{info.datatype})")
            failed = 1
    if not failed:
        print(f"check_topmetal2: ok no shape on TopVia2 or TopMetal2 in {arguments.gds}")
    return failed


if __name__ == "__main__":
    sys.exit(main())
