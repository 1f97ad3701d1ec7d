#!/usr/bin/env python3
import argparse
import difflib
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The scan controls and outputs are constant in the functional mode, the only mode the views are
# written for, so they carry no arc. Any other port group without an arc fails.
UNTIMED = {"scan_en", "scan_mode", "scan_out"}

TOKEN = re.compile(r"""
    (?P<open>(?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{)
  | (?P<complex>(?P<complex_name>\w+)\s*\((?P<complex_args>[^)]*)\)\s*;)
  | (?P<simple>(?P<name>\w+)\s*:\s*(?P<value>[^;{}]*?)\s*;)
  | (?P<close>\})
""", re.X)
NUMBER = re.compile(r"^-?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


class Failure(Exception):
    pass


class Where:
    def __init__(self, path, text, position):
        self.path, self.text, self.position = path, text, position

    def __str__(self):
        return f"in {self.path} at line {self.text.count(chr(10), 0, self.position) + 1}"


def numbers(text, where):
    if re.sub(r'"[^"]*"', "", text).strip(" ,\t\n") and '"' in text:
        raise Failure(f"unparsed table {where}: text outside the quotes")
    values = []
    for field in re.findall(r'"([^"]*)"', text) or [text]:
        for item in field.split(","):
            item = item.strip()
            if not NUMBER.match(item):
                raise Failure(f"unparsed table {where}: '{item}'")
            values.append(float(item))
    return values


def bus(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# LIBERTY READER
def read_liberty(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", lambda found: " " * len(found[0]), text, flags=re.S)
    text = text.replace("\\\n", "  ")

    templates = {"scalar": [[0.0]]}
    cells, pins = [], {}
    stack = []
    position = 0
    for token in TOKEN.finditer(text):
        gap = text[position:token.start()]
        if gap.strip():
            start = position + len(gap) - len(gap.lstrip())
            raise Failure(f"unparsed text {Where(path, text, start)}: '{gap.strip()[:40]}'")
        position = token.end()
        where = Where(path, text, token.start())

        if token["open"]:
            name, argument = token["group"], token["group_args"].strip().strip('"')
            frame = {"group": name, "name": argument, "attributes": {}, "indices": {}, "tables": {}}
            stack.append(frame)
            if name == "cell":
                cells.append(argument)
            elif name == "pin" and any(outer["group"] == "cell" for outer in stack[:-1]):
                if argument in pins:
                    raise Failure(f"pin {argument} given twice {where}")
                pins[argument] = {"direction": None, "clock": False, "capacitance": None, "arcs": {}}
            continue

        if token["close"]:
            if not stack:
                raise Failure(f"unbalanced braces {where}")
            frame = stack.pop()
            outer = stack[-1] if stack else None
            if frame["group"] == "lu_table_template":
                axes = [frame["indices"][key] for key in sorted(frame["indices"])]
                templates[frame["name"]] = axes or [[0.0]]
            elif outer and outer["group"] == "timing":
                template = templates.get(frame["name"])
                if template is None:
                    raise Failure(f"table {frame['group']} uses unknown template {frame['name']} {where}")
                axes = [frame["indices"].get(key, template[index]) for index, key in
                        enumerate(["index_1", "index_2", "index_3"][:len(template)])]
                values = frame["tables"].get("values")
                if values is None or len(values) != math.prod(len(axis) for axis in axes):
                    raise Failure(f"unparsed table {frame['group']} {where}: "
                                  f"{0 if values is None else len(values)} values for a "
                                  f"{' x '.join(str(len(axis)) for axis in axes)} template")
                outer["tables"][frame["group"]] = values
            elif frame["group"] == "timing":
                pin = next((entry["name"] for entry in reversed(stack) if entry["group"] == "pin"), None)
                if pin not in pins:
                    continue
                attributes = frame["attributes"]
                related = attributes.get("related_pin", "-")
                kind = attributes.get("timing_type", "combinational")
                # The views give the early (minimum) times in the group that has an sdf_cond and
                # the late ones in its twin without, as the header comment of each view says.
                early = "sdf_cond" in attributes
                key = (related, kind, early)
                if key in pins[pin]["arcs"]:
                    raise Failure(f"two timing groups {pin} / {related} / {kind} {where}")
                if not frame["tables"]:
                    raise Failure(f"timing group {pin} / {related} / {kind} has no table {where}")
                pins[pin]["arcs"][key] = frame["tables"]
            elif frame["group"] == "pin" and frame["name"] in pins:
                attributes = frame["attributes"]
                pins[frame["name"]]["direction"] = attributes.get("direction")
                pins[frame["name"]]["clock"] = attributes.get("clock") == "true"
                if "capacitance" in attributes:
                    pins[frame["name"]]["capacitance"] = numbers(attributes["capacitance"], where)[0]
            continue

        if not stack:
            raise Failure(f"statement outside the library group {where}")
        frame = stack[-1]
        if token["simple"]:
            frame["attributes"][token["name"]] = token["value"].strip().strip('"')
        elif token["complex_name"] in ("index_1", "index_2", "index_3"):
            frame["indices"][token["complex_name"]] = numbers(token["complex_args"], where)
        elif token["complex_name"] == "values":
            frame["tables"]["values"] = numbers(token["complex_args"], where)

    if text[position:].strip():
        raise Failure(f"unparsed text {Where(path, text, position)}")
    if stack:
        raise Failure(f"unbalanced braces in {path}")
    if not cells:
        raise Failure(f"{path} has no cell")
    if len(cells) > 1:
        raise Failure(f"{path} has {len(cells)} cells, expected one")
    if not pins:
        raise Failure(f"cell {cells[0]} of {path} has no pin")
    return pins


# ROWS
# Each kind: its words in the label, the tables read, how bits combine and which way is worse
KINDS = [
    (("setup_rising", False), "{group} setup to {related}", ["rise_constraint", "fall_constraint"], max, "larger"),
    (("hold_rising", False), "{group} hold to {related}", ["rise_constraint", "fall_constraint"], max, "larger"),
    (("recovery_rising", False), "{group} recovery to {related}", ["rise_constraint", "fall_constraint"], max,
     "larger"),
    (("removal_rising", False), "{group} removal to {related}", ["rise_constraint", "fall_constraint"], max,
     "larger"),
    (("rising_edge", False), "{related} to {group}", ["cell_rise", "cell_fall"], max, "larger"),
    (("rising_edge", True), "{related} to {group}, earliest", ["cell_rise", "cell_fall"], min, "smaller"),
    (("minimum_period", False), "{group} minimum period", ["rise_constraint", "fall_constraint"], max, "larger"),
    (("min_pulse_width", False), "{group} minimum pulse width", ["rise_constraint", "fall_constraint"], max,
     "larger"),
    (("max_clock_tree_path", False), "{group} insertion delay, longest", ["cell_rise", "cell_fall"], max, None),
    (("min_clock_tree_path", False), "{group} insertion delay, shortest", ["cell_rise", "cell_fall"], min, None),
]


def first(tables, names):
    return [tables[name][0] for name in names if name in tables]


def rows_of(view):
    groups = {}
    for pin in view:
        groups.setdefault(bus(pin), []).append(pin)

    def role(group):
        data = view[groups[group][0]]
        return 0 if data["clock"] else 1 if data["direction"] == "input" else 2

    rows = []
    for group in sorted(groups, key=lambda group: (role(group), group)):
        keys = {key for pin in groups[group] for key in view[pin]["arcs"]}
        for related in sorted({key[0] for key in keys}):
            for (kind, early), words, tables, pick, worse in KINDS:
                if (related, kind, early) in keys:
                    label = words.format(group=f"``{group}``", related=f"``{related}``")
                    rows.append({"label": label, "group": group, "key": (related, kind, early),
                                 "tables": tables, "pick": pick, "worse": worse, "unit": "ns"})
        unknown = sorted(key for key in keys if key[1:] not in {kind for kind, *_ in KINDS})
        if unknown:
            raise Failure(f"arc {group} / {unknown[0][0]} / {unknown[0][1]} is of a kind this table does not know")
        if role(group) < 2:
            rows.append({"label": f"``{group}`` pin capacitance", "group": group, "key": None,
                         "pick": max, "worse": "larger", "unit": "fF"})
    return groups, rows


def value_of(view, bits, row):
    if row["key"] is None:
        found = [view[pin]["capacitance"] for pin in bits if view[pin]["capacitance"] is not None]
        if not found:
            raise Failure(f"{row['group']} has no pin capacitance")
        return row["pick"](found) * 1000.0
    found = []
    for pin in bits:
        tables = view[pin]["arcs"].get(row["key"])
        if tables:
            entries = first(tables, row["tables"])
            if not entries:
                raise Failure(f"{pin} / {' / '.join(map(str, row['key']))} has none of {row['tables']}")
            found.extend(entries)
    if not found:
        raise Failure(f"{row['group']} has no arc {' / '.join(map(str, row['key']))}")
    return row["pick"](found)


# CONSISTENCY
def check_arcs(views, names, new_only=()):
    problems = []
    pin_sets = [set(view) for view in views]
    for name, view in zip(names, views):
        extra = set(view) - pin_sets[0]
        missing = pin_sets[0] - set(view)
        for pin in sorted(extra)[:5]:
            problems.append(f"pin {pin} is in {name} only")
        for pin in sorted(missing)[:5]:
            problems.append(f"pin {pin} is missing from {name}")

    groups = sorted({bus(pin) for pins in pin_sets for pin in pins})
    for group in groups:
        timed = [any(view[pin]["arcs"] for pin in view if bus(pin) == group) for view in views]
        if group in UNTIMED:
            if any(timed):
                problems.append(f"port group {group} has arcs in "
                                f"{', '.join(name for name, flag in zip(names, timed) if flag)}, expected none")
            continue
        for name, flag in zip(names, timed):
            if not flag:
                problems.append(f"port group {group} has no arc in {name}")

    arcs = {}
    for index, view in enumerate(views):
        for pin, data in view.items():
            for key in data["arcs"]:
                arcs.setdefault((pin,) + key, set()).add(index)
    # A port named as new-only may have arcs in the new views, both of them, that the old views lack.
    lonely = sorted(key for key, found in arcs.items() if len(found) != len(views)
                    and not (key[0] in new_only and found == {2, 3}))
    for key in lonely[:10]:
        present = ", ".join(names[index] for index in sorted(arcs[key]))
        problems.append(f"arc {key[0]} / {key[1]} / {key[2]}{' early' if key[3] else ''} is only in {present}")
    if len(lonely) > 10:
        problems.append(f"{len(lonely) - 10} more arcs are not in every view")
    return problems


# FRAGMENT
def display(value, unit):
    return f"{value:.1f}" if unit == "fF" else f"{value:.3f}"


def relative(path):
    resolved = Path(path).resolve()
    try:
        return str(resolved.relative_to(ROOT))
    except ValueError:
        return str(path)


def listing(names):
    names = [f"``{name}``" for name in names]
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


def fragment(arguments):
    paths = arguments.old + arguments.new
    names = [f"{arguments.old_name} slow", f"{arguments.old_name} fast",
             f"{arguments.new_name} slow", f"{arguments.new_name} fast"]
    views = [read_liberty(path) for path in paths]
    problems = check_arcs(views, [f"{name} ({relative(path)})" for name, path in zip(names, paths)],
                          arguments.new_arcs)
    if problems:
        raise Failure("\n".join(problems))

    groups, rows = rows_of(views[0])
    old, new = arguments.old_name, arguments.new_name
    lines = [
        f".. Generated by scripts/arc_table.py from {relative(paths[0])} and {relative(paths[1])} "
        f"(release {old}, run {arguments.run_old}) and {relative(paths[2])} and {relative(paths[3])} "
        f"(release {new}, run {arguments.run_new}). Do not edit.",
        "",
        f".. list-table:: Port arcs of release {old} (run ``{arguments.run_old}``) and release {new} "
        f"(run ``{arguments.run_new}``), in ns and fF, each the largest over a bus at the first table entry",
        "   :header-rows: 1",
        "   :widths: 40 10 10 10 10 10 10",
        "",
        "   * - Arc",
    ]
    for heading in (f"{old} slow", f"{new} slow", "change", f"{old} fast", f"{new} fast", "change"):
        lines.append(f"     - {heading}")

    worse = []
    for row in rows:
        cells, marked = [], []
        for corner, (before, after) in (("slow", (0, 2)), ("fast", (1, 3))):
            shown = [display(value_of(views[index], groups[row["group"]], row), row["unit"])
                     for index in (before, after)]
            change = float(shown[1]) - float(shown[0])
            text = display(change, row["unit"])
            text = "0" if float(text) == 0 else f"+{text}" if change > 0 else text
            if (row["worse"] == "larger" and float(text) > 0) or (row["worse"] == "smaller" and float(text) < 0):
                marked.append(f"{corner} {shown[0]} to {shown[1]} {row['unit']} ({text})")
                text = f"**{text}**"
            cells += shown + [text]
        lines.append(f"   * - {row['label']}")
        lines += [f"     - {cell}" for cell in cells]
        if marked:
            worse.append(f"{row['label']}: {', '.join(marked)}")

    bare = []
    for group, bits in groups.items():
        untimed = [pin for pin in bits if not views[0][pin]["arcs"]]
        if untimed and len(untimed) < len(bits):
            bare += untimed
    setup_only = [group for group in groups
                  if {key[1] for pin in groups[group] for key in views[0][pin]["arcs"]} == {"setup_rising"}]

    lines += [
        "",
        "Bold marks a change for the worse. Setup and hold figures are the times for which the data must "
        "be stable before and after the clock edge, so a larger figure asks more of the chip in either "
        "case, and a negative hold figure lets the data change before the edge. The rows of the earliest "
        "output come from the early tables and give the smallest time over the bus, and a fall there is "
        "marked because it takes hold margin from the receiving flop. Every figure is at the first table "
        "entry (zero transition, and for an output the pin's own load). The other entries are not "
        "compared, because their transition and load indices differ between the views. The insertion "
        "delays are given for the chip's clock balancing and are not marked.",
        "",
    ]
    notes = []
    if setup_only:
        notes.append(f"{listing(setup_only)} carry setup arcs only, with no hold, recovery or removal arc.")
    silent = sorted(group for group in groups if group in UNTIMED) + bare
    if silent:
        notes.append(f"{listing(silent)} carry no arc in the functional views.")
    for port in arguments.new_arcs:
        kinds = sorted({f"{key[1]} against {key[0]}" for key in views[2].get(port, {}).get("arcs", {})})
        if not kinds:
            raise Failure(f"port {port} is named as new-only but has no arc in {relative(paths[2])}")
        notes.append(f"``{port}`` has arcs in release {new} only ({', '.join(kinds)}), which the table leaves out.")
    if notes:
        lines += [" ".join(notes), ""]
    lines += [f"Worse than release {old}:", ""]
    lines += [f"* {entry}" for entry in worse] or ["* none"]
    return "\n".join(lines) + "\n", worse


def main():
    parser = argparse.ArgumentParser(description="Port arcs of two releases as a reStructuredText table")
    parser.add_argument("--old", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--new", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--old-name", required=True)
    parser.add_argument("--new-name", required=True)
    parser.add_argument("--run-old", required=True)
    parser.add_argument("--run-new", required=True)
    parser.add_argument("--new-arcs", action="append", default=[], metavar="PORT",
                        help="a port whose arcs may be in the new views only")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--out", help="write the fragment here")
    target.add_argument("--check", metavar="FILE", help="fail if FILE differs from the fragment")
    arguments = parser.parse_args()

    try:
        text, worse = fragment(arguments)
    except Failure as failure:
        for line in str(failure).splitlines():
            print(f"arc_table: FAIL {line}")
        return 1

    if arguments.check:
        path = Path(arguments.check)
        if not path.is_file():
            print(f"arc_table: FAIL {path} is missing")
            return 1
        current = path.read_text()
        if current != text:
            diff = list(difflib.unified_diff(current.splitlines(), text.splitlines(), str(path), "regenerated",
                                             lineterm=""))
            print("\n".join(diff[:40]))
            print(f"arc_table: FAIL {path} is stale, {len(diff)} diff lines")
            return 1
        print(f"arc_table: PASS {path} is up to date, {len(worse)} rows worse than release {arguments.old_name}")
        return 0

    Path(arguments.out).write_text(text)
    print(f"Worse than release {arguments.old_name}:")
    for entry in worse or ["none"]:
        print(f"  {entry}".replace("``", ""))
    print(f"arc_table: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"arc_table: FAIL crashed: {type(error).__name__}: {str(error)[:160]}")
        raise
