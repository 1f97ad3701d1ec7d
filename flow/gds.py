#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db

WITHDRAWN = "RM_IHPSG13_2P_1024x32_c2_bm_bist"


def listed(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--platform", required=True, help="platform folder with the .lyt, map, LEF and cell GDS")
    parser.add_argument("--kit", required=True, help="folder of the run-time macro view lists")
    parser.add_argument("--out", required=True, help="GDS to write")
    arguments = parser.parse_args()
    platform = Path(arguments.platform).resolve()

    # DEF WITH LEF VIEWS
    # LEF paths are given in full, since a .lyt counts its own from the DEF's folder.
    technology = db.Technology()
    technology.load(str(platform / "sg13g2.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = str(platform / "sg13g2.map")
    lefdef.lef_files = [str(platform / "lef" / "sg13g2_tech.lef"), str(platform / "lef" / "sg13g2_stdcell.lef")] + \
        [str(Path(path).resolve()) for path in listed(Path(arguments.kit, "sram_lef.txt"))]
    lefdef.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # The cells that the LEF views made are emptied and filled from the cells' own GDS.
    used = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    sources = [platform / "gds" / "sg13g2_stdcell.gds"]
    for path in listed(Path(arguments.kit, "sram_gds.txt")):
        if Path(path).stem in used:
            sources.append(Path(path))
    for source in sources:
        if WITHDRAWN in source.name:
            print(f"gds: refusing {source}", file=sys.stderr)
            return 1
        layout.read(str(source))
        print(f"gds: merged {source}")

    # Cells that the design does not place were brought in by the libraries and are dropped.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.is_empty()
                   and not cell.name.startswith("RM_IHPSG13_2P_BITKIT_16x2_"))
    if empty:
        print(f"gds: {len(empty)} cells have no layout: {', '.join(empty[:10])}", file=sys.stderr)
        return 1
    if any(cell.name == WITHDRAWN for cell in layout.each_cell()):
        print(f"gds: {WITHDRAWN} is in the layout", file=sys.stderr)
        return 1

    layout.write(arguments.out)
    print(f"gds: wrote {arguments.out}, top cell {top.name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
