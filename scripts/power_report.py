#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

CLOCK_PORTS = ("clk_core", "clk_mac")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl(?!ygate))")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
MACRO = re.compile(r"^RM_IHPSG13_")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
SEQUENTIAL_CLOCK_PINS = ("CLK", "GATE", "GATE_N")
MACRO_CLOCK_PINS = ("A_CLK", "B_CLK")
BUFFER_OUTPUTS = ("X", "Y")
LANE = re.compile(r"^u_lane\d+$")

# The spare stage names every spare cell and tie with this prefix. They are tied off and unclocked,
# so they form a class and a unit of their own, and are kept out of the flop and clock tree figures.
SPARE_PREFIX = "spare_"
SPARE_UNIT = "spare cells"

CLASSES = [
    ("flops_gated", "Flops behind a clock gate"),
    ("flops_free", "Flops on the free clock"),
    ("tree_clk_core_above", "Clock tree clk_core, above gates"),
    ("tree_clk_core_below", "Clock tree clk_core, below gates"),
    ("tree_clk_core_sram", "Clock tree clk_core, SRAM clocks only"),
    ("tree_clk_mac_above", "Clock tree clk_mac, above gates"),
    ("tree_clk_mac_below", "Clock tree clk_mac, below gates"),
    ("tree_clk_mac_sram", "Clock tree clk_mac, SRAM clocks only"),
    ("clock_gates", "Clock gates"),
    ("sram", "SRAM macros"),
    ("other_buffers", "Other buffers"),
    ("logic", "Logic"),
    ("spare_cells", "Spare cells"),
]

DECLARATIONS = ("module", "input", "output", "inout", "wire")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Failure(Exception):
    pass


def existing(path):
    if not Path(path).is_file():
        raise Failure(f"{path}: no such file")
    return Path(path)


# INSTANCE TABLE
def read_instances(path):
    rows = {}
    with existing(path).open() as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path}:1: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise Failure(f"{path}:{number}: {len(fields)} columns, expected {len(COLUMNS)}")
            try:
                power = [float(value) for value in fields[2:]]
                if not all(map(math.isfinite, power)):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: non-numeric power in '{line.strip()}'")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], power[3])
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


# NETLIST
def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", existing(path).read_text(), flags=re.S)
    tokens = [match.group(1) or match.group(2) or match.group(3) or match.group(4)
              for match in TOKEN.finditer(text)]
    instances = {}
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        if statement and statement[0] == "assign":
            raise Failure(f"{path}: assign statements are not handled ({' '.join(statement[:6])})")
        if len(statement) > 2 and statement[2] == "(" and statement[0] not in DECLARATIONS:
            instances[statement[1]] = (statement[0], connections(statement[3:], path, statement[1]))
        statement = []
    if not instances:
        raise Failure(f"{path}: no cell instances")
    return instances


def connections(tokens, path, instance):
    pins = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != ".":
            index += 1
            continue
        pin = tokens[index + 1]
        depth = 0
        index += 2
        nets = []
        while index < len(tokens):
            token = tokens[index]
            depth += {"(": 1, ")": -1}.get(token, 0)
            if depth == 0:
                break
            if token == "[" and nets:
                nets[-1] += "[" + tokens[index + 1] + "]"
                index += 3
                continue
            if token not in ("(", ")", "{", "}", ","):
                nets.append(token)
            index += 1
        else:
            raise Failure(f"{path}: unbalanced connection of {instance}.{pin}")
        pins[pin] = nets
        index += 1
    return pins


# CLOCK NETWORK
def trace_clocks(instances, path):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                loads.setdefault(net, []).append((name, pin))

    reached = {}  # instance -> (kind, clock, below gate)
    parents = {}
    stray = []
    for clock in CLOCK_PORTS:
        endpoints = 0
        queue = [(clock, False, None)]
        while queue:
            net, below, parent = queue.pop()
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                if name in reached:
                    continue
                if BUFFER.match(cell) and pin == "A":
                    reached[name] = ("buffer", clock, below)
                    queue += [(out, below, name) for key in BUFFER_OUTPUTS for out in pins.get(key, [])]
                elif CLOCK_GATE.match(cell) and pin == "CLK":
                    reached[name] = ("gate", clock, below)
                    queue += [(out, True, name) for out in pins.get("GCLK", [])]
                elif SEQUENTIAL.match(cell) and pin in SEQUENTIAL_CLOCK_PINS:
                    reached[name] = ("flop", clock, below)
                    endpoints += 1
                elif MACRO.match(cell) and pin in MACRO_CLOCK_PINS:
                    reached[name] = ("macro", clock, below)
                    endpoints += 1
                else:
                    stray.append(f"{name}.{pin}")
                    continue
                parents[name] = parent
        if endpoints == 0:
            raise Failure(f"{path}: clock {clock} reaches no flop or macro clock pin")

    # Tree buffers with no flop downstream feed only the SRAM clocks and are kept apart.
    feeding = set()
    for name, (kind, _, _) in reached.items():
        parent = parents[name] if kind == "flop" else None
        while parent and parent not in feeding:
            feeding.add(parent)
            parent = parents[parent]
    for name, (kind, clock, below) in reached.items():
        if kind == "buffer" and name not in feeding:
            reached[name] = ("sram_buffer", clock, below)
    return reached, stray


# CLASSES AND UNITS
def unit_of(instance):
    parts = instance.split(".")
    if instance.startswith(SPARE_PREFIX):
        return SPARE_UNIT
    if len(parts) == 1:
        return "top"
    if LANE.match(parts[0]) and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def classify(rows, instances, reached):
    classes = {key: [0, 0.0] for key, _ in CLASSES}
    units = {}
    unclocked = []
    for name, (cell, total) in rows.items():
        kind, clock, below = reached.get(name, (None, None, False))
        if name.startswith(SPARE_PREFIX):
            if kind is not None:
                raise Failure(f"spare cell {name} is reached from clock {clock}")
            key = "spare_cells"
            if SEQUENTIAL.match(cell):
                unit = units.setdefault(unit_of(name), {"gated": [0, 0.0], "free": [0, 0.0], "spare": [0, 0.0]})
                unit["spare"][0] += 1
                unit["spare"][1] += total
        elif SEQUENTIAL.match(cell):
            key = "flops_gated" if below else "flops_free"
            if kind != "flop":
                unclocked.append(name)
            unit = units.setdefault(unit_of(name), {"gated": [0, 0.0], "free": [0, 0.0]})
            unit["gated" if below else "free"][0] += 1
            unit["gated" if below else "free"][1] += total
        elif kind == "buffer":
            key = f"tree_{clock}_{'below' if below else 'above'}"
        elif kind == "sram_buffer":
            key = f"tree_{clock}_sram"
        elif CLOCK_GATE.match(cell):
            key = "clock_gates"
        elif MACRO.match(cell):
            key = "sram"
        elif BUFFER.match(cell):
            key = "other_buffers"
        else:
            key = "logic"
        classes[key][0] += 1
        classes[key][1] += total
    return classes, units, unclocked


# OUTPUT
def table(head, body, rst=False):
    widths = [max(len(row[i]) for row in [head] + body) for i in range(len(head))]

    def line(row):
        return "  ".join(cell.ljust(width) if rst or i == 0 else cell.rjust(width)
                         for i, (cell, width) in enumerate(zip(row, widths))).rstrip()

    rule = "  ".join(("=" if rst else "-") * width for width in widths)
    if rst:
        return [rule, line(head), rule] + [line(row) for row in body] + [rule]
    return [line(head), rule] + [line(row) for row in body]


def figures_tables(figures):
    total = figures["power_mw"]
    class_rows = [[title, f"{figures['classes'][key]['cells']:,}", f"{figures['classes'][key]['mw']:.3f}",
                   f"{100 * figures['classes'][key]['mw'] / total:.1f} %"] for key, title in CLASSES]
    class_rows.append(["Total", f"{sum(c['cells'] for c in figures['classes'].values()):,}", f"{total:.3f}", "100.0 %"])

    def per_flop(count, mw):
        return f"{1000 * mw / count:.2f}" if count else "n/a"

    unit_rows = []
    for unit, row in sorted(figures["units"].items()):
        if unit == SPARE_UNIT:
            continue
        count = row["gated"] + row["free"]
        mw = row["gated_mw"] + row["free_mw"]
        unit_rows.append([unit, f"{row['gated']:,}", per_flop(row["gated"], row["gated_mw"]), f"{row['free']:,}",
                          per_flop(row["free"], row["free_mw"]), f"{mw:.3f}", per_flop(count, mw)])
    gated = (figures["classes"]["flops_gated"]["cells"], figures["classes"]["flops_gated"]["mw"])
    free = (figures["classes"]["flops_free"]["cells"], figures["classes"]["flops_free"]["mw"])
    unit_rows.append(["All flops", f"{gated[0]:,}", per_flop(*gated), f"{free[0]:,}", per_flop(*free),
                      f"{gated[1] + free[1]:.3f}", per_flop(gated[0] + free[0], gated[1] + free[1])])
    spare = figures["units"].get(SPARE_UNIT)
    if spare:
        unit_rows.append([f"{SPARE_UNIT} ({spare['spare']:,} unclocked)", "-", "-", "-", "-",
                          f"{spare['spare_mw']:.3f}", per_flop(spare["spare"], spare["spare_mw"])])
    return ((["Class", "Cells", "mW", "Share"], class_rows),
            (["Unit", "Gated flops", "uW/gated", "Free flops", "uW/free", "mW", "uW/flop"], unit_rows))


def compare_table(old, new):
    body = []
    for key, title in CLASSES + [("total", "Total")]:
        before = old["power_mw"] if key == "total" else old["classes"].get(key, {}).get("mw", 0.0)
        after = new["power_mw"] if key == "total" else new["classes"][key]["mw"]
        body.append([title, f"{before:.3f}", f"{after:.3f}", f"{after - before:+.3f}",
                     f"{100 * (after - before) / before:+.1f} %" if before else "n/a"])
    return [f"{old['label']} mW", f"{new['label']} mW", "Delta mW", "Delta"], body


def main():
    parser = argparse.ArgumentParser()
    for option in ("--instances", "--netlist", "--report", "--label"):
        parser.add_argument(option, required=True)
    for option in ("--rst", "--json", "--compare"):
        parser.add_argument(option)
    args = parser.parse_args()

    old = None
    if args.compare:
        try:
            old = json.loads(existing(args.compare).read_text())
            old["classes"], old["label"], old["power_mw"]
        except (ValueError, KeyError, TypeError):
            raise Failure(f"{args.compare}: not a power report")
    try:
        reported = float(json.loads(existing(args.report).read_text())["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{args.report}: no figures.power_mw")
    rows = read_instances(args.instances)
    instances = read_netlist(args.netlist)

    # Placement fillers are written to the DEF only, so they may be missing from the netlist.
    absent = [name for name, (cell, _) in rows.items() if name not in instances]
    allowed = [name for name in absent if PHYSICAL.match(rows[name][0])]
    if len(allowed) != len(absent):
        name = next(name for name in absent if name not in allowed)
        raise Failure(f"{len(absent) - len(allowed)} instances of the table missing from the netlist, e.g. {name}")
    unlisted = [name for name in instances if name not in rows]
    if unlisted:
        raise Failure(f"{len(unlisted)} netlist instances missing from the table, e.g. {unlisted[0]}")
    wrong = [name for name, (cell, _) in instances.items() if rows[name][0] != cell]
    if wrong:
        raise Failure(f"{len(wrong)} instances differ in cell between table and netlist, e.g. {wrong[0]}")

    reached, stray = trace_clocks(instances, args.netlist)
    classes, units, unclocked = classify(rows, instances, reached)
    if unclocked:
        raise Failure(f"{len(unclocked)} sequential cells not reached from a clock port, e.g. {unclocked[0]}")
    total_mw = 1000 * sum(total for _, total in rows.values())
    figures = {
        "label": args.label,
        "power_mw": total_mw,
        "report_power_mw": reported,
        "physical_only_absent": len(allowed),
        "stray_clock_loads": stray,
        "classes": {key: {"cells": count, "mw": 1000 * watts} for key, (count, watts) in classes.items()},
        "units": {unit: {key: value for group, (count, watts) in row.items()
                         for key, value in ((group, count), (f"{group}_mw", 1000 * watts))}
                  for unit, row in units.items()},
        "clocks": {clock: {kind: sum(1 for found, at, below in reached.values()
                                     if found == kind and at == clock and not below)
                           for kind in ("flop", "gate", "macro")} for clock in CLOCK_PORTS},
    }
    for clock, sinks in figures["clocks"].items():
        sinks["sinks_above"] = sinks["flop"] + sinks["gate"]

    class_table, unit_table = figures_tables(figures)
    print(f"Power by class and unit, {args.label}")
    print(f"{args.instances}, {args.netlist}")
    print()
    print("\n".join(table(*class_table)))
    print()
    print("\n".join(table(*unit_table)))
    print()
    print(f"{len(allowed):,} physical-only cells of the table are absent from the netlist (counted under logic).")
    spares = figures["classes"]["spare_cells"]
    print(f"{spares['cells']:,} spare cells and ties ({SPARE_PREFIX}*) take {1000 * spares['mw']:.3f} uW, "
          f"outside the flop, clock tree and gate classes.")
    if stray:
        print(f"{len(stray)} clock loads are neither tree, gate, flop nor macro pins: {', '.join(stray[:5])}")
    if old:
        head, body = compare_table(old, figures)
        print()
        print("\n".join(table(["Class"] + head, body)))

    mismatch = abs(total_mw - reported) / reported
    print()
    print(f"Sum of rows {total_mw:.3f} mW, report.json {reported:.3f} mW, difference {100 * mismatch:.3f} %")
    if mismatch > TOLERANCE:
        raise Failure(f"sum of rows {total_mw:.3f} mW differs from report.json {reported:.3f} mW by more than 0.1 %")

    if args.rst:
        title = f"Power of {args.label}"
        lines = [title, "=" * len(title), "", "By class", "--------", ""] + table(*class_table, rst=True)
        lines += ["", "Flops by unit", "-------------", ""] + table(*unit_table, rst=True)
        if old:
            head, body = compare_table(old, figures)
            lines += ["", "Against " + old["label"], "-" * (8 + len(old["label"])), ""] + table(["Class"] + head, body, rst=True)
        Path(args.rst).write_text("\n".join(lines) + "\n")
    if args.json:
        Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"power_report: {failure}")
