#!/usr/bin/env python3
"""Compare the hand-off views of two releases: pins of the abstract LEF, and arcs of a Liberty file.

For the LEF: the same pin names, directions, layers and edges, and how many pins moved. For the
Liberty: every timing group of every pin, keyed by pin, related pin and timing type, with the
largest change of any table value (ns), and each pin's capacitance. Arcs found in one view only
are listed. The output is plain text for the integration notes and the release record.
"""
import argparse
import re
import sys
from pathlib import Path


def lef_pins(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"compare_views: FAIL {path} has no SIZE")
    width, height = float(size[1]), float(size[2])
    pins = {}
    for found in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = found[1], found[2]
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        layer = re.search(r"LAYER\s+(\S+)\s*;", body)
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if not (direction and layer and rect):
            sys.exit(f"compare_views: FAIL pin {name} of {path} has no direction, layer or shape")
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        edge = ("west" if x0 <= 0.01 else "east" if x1 >= width - 0.01 else
                "north" if y1 >= height - 0.01 else "south" if y0 <= 0.01 else "inside")
        pins[name.replace("\\", "")] = (direction[1], layer[1], edge, ((x0 + x1) / 2, (y0 + y1) / 2))
    if not pins:
        sys.exit(f"compare_views: FAIL no signal pins in {path}")
    return (width, height), pins


def liberty_groups(path):
    """(pin, related pin, timing type, table) -> values, and pin -> capacitance."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    arcs, capacitance = {}, {}
    stack = []
    pin = related = kind = None
    for token in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);|values\s*\(([^)]*)\)\s*;", text):
        if token[1]:
            stack.append((token[1], token[2].strip().strip('"')))
            if token[1] == "pin":
                pin = stack[-1][1]
            elif token[1] == "timing":
                related = kind = None
        elif token[0] == "}":
            if not stack:
                sys.exit(f"compare_views: FAIL unbalanced braces in {path}")
            group, _ = stack.pop()
            if group == "pin":
                pin = None
        elif token[3]:
            name, value = token[3], token[4].strip().strip('"')
            if name == "related_pin":
                related = value
            elif name == "timing_type":
                kind = value
            elif name == "capacitance" and pin and stack and stack[-1][0] == "pin":
                capacitance[pin] = float(value)
        elif token[5] is not None and pin and stack and stack[-1][0] != "lu_table_template":
            table = stack[-1][0]
            values = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", token[5])]
            arcs[(pin, related or "-", kind or "combinational", table)] = values
    if stack:
        sys.exit(f"compare_views: FAIL unbalanced braces in {path}")
    if not arcs:
        sys.exit(f"compare_views: FAIL no timing tables in {path}")
    return arcs, capacitance


def bus(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs=2, metavar=("OLD", "NEW"))
    parser.add_argument("--lib", nargs=2, metavar=("OLD", "NEW"), action="append", default=[])
    parser.add_argument("--same-slot", action="store_true",
                        help="fail unless the LEFs agree in outline, pin names, directions, layers and positions")
    arguments = parser.parse_args()
    if arguments.same_slot and not arguments.lef:
        parser.error("--same-slot needs --lef")
    if not arguments.lef and not arguments.lib:
        parser.error("give --lef or --lib")

    if arguments.lef:
        (old_size, old), (new_size, new) = lef_pins(arguments.lef[0]), lef_pins(arguments.lef[1])
        print(f"LEF {arguments.lef[0]} -> {arguments.lef[1]}")
        print(f"  outline {old_size[0]} x {old_size[1]} -> {new_size[0]} x {new_size[1]} um")
        print(f"  pins {len(old)} -> {len(new)}; only in old: {sorted(set(old) - set(new)) or 'none'};"
              f" only in new: {sorted(set(new) - set(old)) or 'none'}")
        common = sorted(set(old) & set(new))
        for what, index in (("direction", 0), ("layer", 1), ("edge", 2)):
            changed = [name for name in common if old[name][index] != new[name][index]]
            print(f"  {what} changed on {len(changed)} pins{': ' + ', '.join(changed[:8]) if changed else ''}")
        moved = {}
        for name in common:
            if old[name][3] != new[name][3]:
                moved.setdefault(bus(name), []).append(name)
        print(f"  position changed on {sum(len(names) for names in moved.values())} of {len(common)} pins")
        for group, names in sorted(moved.items()):
            print(f"    {group}: {len(names)}")
        if arguments.same_slot:
            differences = (old_size != new_size) + (set(old) != set(new)) + len(moved) + sum(
                old[name][index] != new[name][index] for name in common for index in range(3))
            if differences:
                sys.exit(f"compare_views: FAIL {arguments.lef[1]} does not fit the slot of {arguments.lef[0]}")
            print(f"compare_views: PASS {arguments.lef[1]} fits the slot of {arguments.lef[0]}")

    for old_path, new_path in arguments.lib:
        (old, old_cap), (new, new_cap) = liberty_groups(old_path), liberty_groups(new_path)
        print(f"Liberty {old_path} -> {new_path}")
        print(f"  tables {len(old)} -> {len(new)}; only in old: {len(set(old) - set(new))};"
              f" only in new: {len(set(new) - set(old))}")
        for key in sorted(set(old) ^ set(new))[:10]:
            print(f"    {'old' if key in old else 'new'} only: {' / '.join(key)}")
        worst = {}
        for key in set(old) & set(new):
            a, b = old[key], new[key]
            if len(a) != len(b):
                delta = max(abs(max(a) - max(b)), abs(min(a) - min(b)))
            else:
                delta = max(abs(x - y) for x, y in zip(a, b))
            group = (bus(key[0]), key[1], key[2])
            if delta >= worst.get(group, (-1, None))[0]:
                worst[group] = (delta, key[3])
        print(f"  largest change of any table value, by port group, related pin and type (ns):")
        for (group, related, kind), (delta, table) in sorted(worst.items()):
            print(f"    {group:18} {related:12} {kind:22} {delta:8.4f}  ({table})")
        caps = [abs(old_cap[name] - new_cap[name]) for name in set(old_cap) & set(new_cap)]
        print(f"  pin capacitance: largest change {max(caps) if caps else 0:.5f} pF over {len(caps)} pins")


if __name__ == "__main__":
    main()
