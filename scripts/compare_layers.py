#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

LAYER_PROPERTIES = Path("ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
WIRING = re.compile(r"^(Metal\d|Via\d|TopMetal\d|TopVia\d)\.")
LISTED = 12


class Failure(Exception):
    pass


# LAYER NAMES
def kit_layers(path):
    if not path.is_file():
        raise Failure(f"missing input: {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Failure(f"{path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        found = re.match(r"^\s*(\d+)/(\d+)", source or "")
        if name and found:
            names.setdefault((int(found[1]), int(found[2])), name.strip())
    if not names:
        raise Failure(f"{path}: no layer with a name and a source")
    return names


def layer_name(names, number):
    return names.get(number, f"{number[0]}/{number[1]}")


# SHAPES
def shape_key(shape, trans=None):
    if shape.is_box():
        box = shape.box if trans is None else shape.box.transformed(trans)
        return box.left, box.bottom, box.right, box.top
    if shape.is_text():
        text = shape.text if trans is None else shape.text.transformed(trans)
        return "text", str(text)
    if shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
        polygon = shape.polygon if trans is None else shape.polygon.transformed(trans)
        if polygon.is_box():
            box = polygon.bbox()
            return box.left, box.bottom, box.right, box.top
        return "polygon", str(polygon)
    raise Failure(f"unread shape '{shape}'")


def own_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        keys = [shape_key(shape) for shape in cell.shapes(index).each()]
        if keys:
            info = layout.get_info(index)
            shapes[info.layer, info.datatype] = keys
    return shapes


def sha(value):
    return hashlib.sha256(repr(value).encode()).hexdigest()


def placement(trans):
    return f"{'m' if trans.is_mirror() else 'r'}{trans.angle:g}" + (f" *{trans.mag:g}" if trans.is_mag() else "")


# READING
def read_layout(path, top_name, names):
    if not path.is_file():
        raise Failure(f"missing input: {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failure(f"{path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{path}: no cell {top_name}")

    # Wiring cells
    # The GDS writer places every via as an instance of a cell of its own. A cell with no children
    # and shapes on wiring layers alone is taken as part of the top's wiring, so its instances are
    # counted as shapes of the top cell and compared layer by layer.
    content, wiring = {}, {}
    for index in top.called_cells():
        cell = layout.cell(index)
        content[index] = own_shapes(layout, cell)
        if cell.child_instances() == 0 and content[index] \
                and all(WIRING.match(layer_name(names, number)) for number in content[index]):
            wiring[index] = {}
            for layer in layout.layer_indexes():
                info = layout.get_info(layer)
                for shape in cell.shapes(layer).each():
                    boxes, others = wiring[index].setdefault((info.layer, info.datatype), ([], []))
                    if shape.is_box():
                        boxes.append(shape.box)
                    else:
                        others.append(shape)

    # Top cell
    layers = {number: Counter(keys) for number, keys in own_shapes(layout, top).items()}
    instances = Counter()
    for instance in top.each_inst():
        for trans in instance.cell_inst.each_cplx_trans():
            if instance.cell_index not in wiring:
                instances[layout.cell(instance.cell_index).name, placement(trans),
                          trans.disp.x, trans.disp.y] += 1
                continue
            shift = trans.angle == 0 and not trans.is_mirror() and not trans.is_mag()
            x, y = trans.disp.x, trans.disp.y
            for number, (boxes, others) in wiring[instance.cell_index].items():
                counter = layers.setdefault(number, Counter())
                for box in boxes:
                    if shift:
                        counter[box.left + x, box.bottom + y, box.right + x, box.top + y] += 1
                    else:
                        moved = box.transformed(trans)
                        counter[moved.left, moved.bottom, moved.right, moved.top] += 1
                for shape in others:
                    counter[shape_key(shape, trans)] += 1

    # Child cells
    # A cell's digest covers its own shapes layer by layer and its children by name, digest and
    # placement, so a change anywhere below a macro shows in the macro too.
    digests = {}

    def digest(index):
        if index not in digests:
            cell = layout.cell(index)
            parts = {layer_name(names, number): sha(sorted(map(repr, keys)))
                     for number, keys in content[index].items()}
            children = sorted(repr((layout.cell(child.cell_index).name, digest(child.cell_index)[0],
                                    [str(trans) for trans in child.cell_inst.each_cplx_trans()]))
                              for child in cell.each_inst())
            if children:
                parts["instances"] = sha(children)
            digests[index] = (sha(sorted(parts.items())), parts)
        return digests[index]

    cells = {layout.cell(index).name: digest(index) for index in content if index not in wiring}
    return {"path": path, "dbu": layout.dbu, "layers": layers, "instances": instances, "cells": cells,
            "wiring": len(wiring)}


# COMPARISON
def compare(before, after):
    if abs(before["dbu"] - after["dbu"]) > 1e-12:
        raise Failure(f"database units differ: {before['dbu']} and {after['dbu']}")
    layers = {}
    for number in sorted(set(before["layers"]) | set(after["layers"])):
        old, new = before["layers"].get(number, Counter()), after["layers"].get(number, Counter())
        added, removed = sum((new - old).values()), sum((old - new).values())
        if added or removed:
            layers[number] = (sum(old.values()), sum(new.values()), added, removed)
    instances = (after["instances"] - before["instances"], before["instances"] - after["instances"])
    cells = []
    for name in sorted(set(before["cells"]) | set(after["cells"])):
        old, new = before["cells"].get(name), after["cells"].get(name)
        if old is None or new is None:
            cells.append((name, "only in the second" if old is None else "only in the first"))
        elif old[0] != new[0]:
            parts = sorted(part for part in set(old[1]) | set(new[1]) if old[1].get(part) != new[1].get(part))
            cells.append((name, f"differs on {', '.join(parts)}"))
    return layers, instances, cells


def allowed_layers(text, names):
    allowed = set()
    known = set(names.values()) | {name.split(".")[0] for name in names.values()}
    for word in (word.strip() for word in text.split(",")):
        if word not in known and not re.fullmatch(r"\d+/\d+", word):
            raise Failure(f"--allow: {word} is no layer of the kit")
        allowed.add(word)
    return allowed


def is_allowed(number, names, allowed):
    name = layer_name(names, number)
    return name in allowed or name.split(".")[0] in allowed or f"{number[0]}/{number[1]}" in allowed


def micron(value, dbu):
    return f"{value * dbu:.3f}"


def report(labels, results, differences, names, allowed, dbu):
    layers, (added, removed), cells = differences
    lines = [f"layers: {len(layers)} differ"]
    if layers:
        lines.append(f"  {'layer':24}{'GDS':>8}{labels[0]:>12}{labels[1]:>12}{'added':>10}{'removed':>10}")
    for number, (old, new, plus, minus) in layers.items():
        mark = "" if allowed is None or is_allowed(number, names, allowed) else "  not allowed"
        lines.append(f"  {layer_name(names, number):24}{f'{number[0]}/{number[1]}':>8}{old:>12}{new:>12}"
                     f"{plus:>10}{minus:>10}{mark}")
    lines.append(f"instances of the top cell: {sum(added.values())} added, {sum(removed.values())} removed "
                 f"(of {sum(results[0]['instances'].values())} and {sum(results[1]['instances'].values())})")
    for title, counter in (("added", added), ("removed", removed)):
        for (name, orient, x, y), count in sorted(counter.items())[:LISTED]:
            lines.append(f"  {title:8}{name} at {micron(x, dbu)} {micron(y, dbu)} {orient}"
                         + (f" (x{count})" if count > 1 else ""))
        if len(counter) > LISTED:
            lines.append(f"  {title:8}{len(counter) - LISTED} more places")
    lines.append(f"child cells: {len(cells)} differ (of {len(results[0]['cells'])} and {len(results[1]['cells'])})")
    lines += [f"  {name}: {what}" for name, what in cells[:LISTED]]
    if len(cells) > LISTED:
        lines.append(f"  {len(cells) - LISTED} more cells")
    return lines


def rst_table(labels, results, differences, names, script):
    layers, (added, removed), cells = differences
    lines = [f".. Generated by {script} from the GDS of {labels[0]} and of {labels[1]}. Do not edit.", ""]
    if layers:
        lines += [f"These layers of the top cell differ from {labels[0]} to {labels[1]}. The counts are shapes,",
                  "and a via counts as its cuts and its two metal pads.", "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - Layer", "     - GDS", f"     - {labels[0]}", f"     - {labels[1]}", "     - Added",
                  "     - Removed"]
        for number, (old, new, plus, minus) in layers.items():
            lines += [f"   * - {layer_name(names, number)}", f"     - {number[0]}/{number[1]}", f"     - {old:,}",
                      f"     - {new:,}", f"     - {plus:,}", f"     - {minus:,}"]
        lines.append("")
    else:
        lines += [f"No layer of the top cell differs from {labels[0]} to {labels[1]}.", ""]
    moved = sum(added.values()) + sum(removed.values())
    if moved:
        lines.append(f"{sum(added.values()):,} cell instances of the top cell were added and "
                     f"{sum(removed.values()):,} removed.")
    else:
        lines.append(f"Every one of the {sum(results[0]['instances'].values()):,} cell instances of the top cell "
                     "keeps its cell, place and orientation.")
    if cells:
        lines.append(f"{len(cells)} child cell{' differs' if len(cells) == 1 else 's differ'}: "
                     f"{', '.join(f'``{name}``' for name, _ in cells)}.")
    else:
        lines.append(f"The content of every one of the {len(results[0]['cells'])} child cells is the same.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Layer by layer comparison of two GDS files of the block.")
    parser.add_argument("layouts", nargs=2, metavar="[LABEL=]GDS", help="the layout before and the layout after")
    parser.add_argument("--top", default="bnd", help="top cell")
    parser.add_argument("--allow", help="comma-separated layers that may differ, by the kit's name (Metal1 for "
                                        "every purpose, Metal1.drawing for one) or as layer/datatype")
    parser.add_argument("--rst", type=Path, help="file for the table of the differing layers")
    parser.add_argument("--pdk", type=Path, default=Path(os.environ.get("PDK_ROOT", "")),
                        help="PDK root with the kit's layer properties (default $PDK_ROOT)")
    args = parser.parse_args()

    labels, paths = [], []
    for entry in args.layouts:
        label, _, path = entry.rpartition("=")
        labels.append(label or path)
        paths.append(Path(path))
    if labels[0] == labels[1]:
        labels = ["first", "second"]

    start = time.time()
    try:
        names = kit_layers(args.pdk / LAYER_PROPERTIES)
        allowed = allowed_layers(args.allow, names) if args.allow is not None else None
        results = []
        for label, path in zip(labels, paths):
            results.append(read_layout(path, args.top, names))
            print(f"compare_layers: {label}: {path}, {sum(results[-1]['instances'].values())} cell instances, "
                  f"{sum(sum(counter.values()) for counter in results[-1]['layers'].values())} shapes of the top "
                  f"cell on {len(results[-1]['layers'])} layers with the vias of {results[-1]['wiring']} wiring "
                  f"cells, {len(results[-1]['cells'])} child cells")
        differences = compare(*results)
    except Failure as failure:
        print(f"compare_layers: FAIL {failure}")
        return 1

    for line in report(labels, results, differences, names, allowed, results[0]["dbu"]):
        print(f"compare_layers: {line}")
    if args.rst:
        args.rst.write_text(rst_table(labels, results, differences, names, "scripts/compare_layers.py"))
        print(f"compare_layers: table in {args.rst}")

    layers, (added, removed), cells = differences
    refused = [layer_name(names, number) for number in layers
               if allowed is None or not is_allowed(number, names, allowed)]
    problems = ([f"layers {', '.join(refused)} differ"] if refused else []) \
        + ([f"instances differ, {sum(added.values())} added and {sum(removed.values())} removed"]
           if added or removed else []) \
        + ([f"child cells differ: {', '.join(name for name, _ in cells[:LISTED])}"] if cells else [])
    seconds = time.time() - start
    if problems:
        print(f"compare_layers: FAIL {'; '.join(problems)} ({seconds:.0f} s)")
        return 1
    print(f"compare_layers: PASS {len(layers)} layers differ"
          + (f", all allowed ({args.allow})" if layers else "") + f", no instance or child cell ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
