#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SETTINGS = ("spare_mix", "spare_tie_cell", "spare_tie_name", "spare_tie_fanout", "spare_reach", "spare_prefix")
FILL_MASTER = re.compile(r"^sg13g2_fill_")
MACRO_NAME = re.compile(r"^RM_")
CLOCK_PIN = "CLK"
SCAN_PINS = ("D", "SCD", "SCE")
ORIENTS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
COMPONENT_KEYWORDS = {"SOURCE", "WEIGHT", "EEQMASTER", "GENERATE", "HALO", "ROUTEHALO", "REGION", "PROPERTY",
                      "MASKSHIFT"}
NET_KEYWORDS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "SHIELDNET",
                "VPIN", "SUBNET", "XTALK", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP", "PROPERTY"}
FAILURES_SHOWN = 30
USED_HEADER = ["cluster", "instance", "cell", "function", "pins"]


class Failure(Exception):
    pass


# SETTINGS
def read_settings(path):
    text = path.read_text()
    values = {}
    for found in re.finditer(r"^[ \t]*set[ \t]+(\w+)[ \t]+", text, re.M):
        rest = text[found.end():]
        if rest.startswith("{"):
            depth = 0
            for index, char in enumerate(rest):
                depth += {"{": 1, "}": -1}.get(char, 0)
                if depth == 0:
                    break
            values[found[1]] = rest[1:index]
        else:
            values[found[1]] = rest.split("\n", 1)[0].strip()

    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise Failure(f"{path}: no 'set' of {', '.join(missing)}")
    plain = [name for name in SETTINGS if re.search(r"[][$]", values[name])]
    if plain:
        raise Failure(f"{path}: {', '.join(plain)} not set to a plain value")
    words = values["spare_mix"].split()
    if not words or len(words) % 3 or not all(count.isdigit() for count in words[2::3]):
        raise Failure(f"{path}: spare_mix is not a list of cell, short name and count")
    try:
        return {"mix": [(cell, short, int(count)) for cell, short, count in zip(words[::3], words[1::3], words[2::3])],
                "tie_cell": values["spare_tie_cell"], "tie_name": values["spare_tie_name"],
                "fanout": int(values["spare_tie_fanout"]), "reach": float(values["spare_reach"]),
                "prefix": values["spare_prefix"]}
    except ValueError as error:
        raise Failure(f"{path}: {error}")


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, pin = masters.setdefault(words[1], {"class": None, "size": None, "pins": {}}), None
            elif macro is None or not words:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = macro["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL"})
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "END" and pin is not None and words[1:2] and words[1] != "PORT":
                pin = None
    return masters


def lef_files(paths):
    files = []
    for path in paths:
        if not path.is_file():
            raise Failure(f"missing input: {path}")
        files += [Path(line) for line in path.read_text().split()] if path.suffix == ".txt" else [path]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise Failure("missing input: " + ", ".join(missing))
    return files


# DEF
def statements(text, name, path):
    found = re.search(rf"^{name}\s+(\d+)\s*;\n(.*?)^END {name}\s*$", text, re.S | re.M)
    if not found:
        raise Failure(f"{path}: no {name} section")
    line = text.count("\n", 0, found.start(2)) + 1
    entries = found[2].split(";")
    for entry in entries[:-1]:
        start = line + len(entry) - len(entry.lstrip("\n"))
        line += entry.count("\n")
        yield start, entry
    if entries[-1].strip():
        raise Failure(f"{path}:{line}: unparsed text at the end of {name}")


def parse_component(words, where):
    if len(words) < 3 or words[0] != "-":
        raise Failure(f"{where}: unparsed component '{' '.join(words[:8])}'")
    component = {"name": words[1], "master": words[2], "place": None}
    index = 3
    while index < len(words):
        keyword = words[index + 1] if words[index] == "+" and index + 1 < len(words) else None
        if keyword in ("PLACED", "FIXED", "COVER"):
            shape = words[index + 2:index + 7]
            try:
                if len(shape) != 5 or shape[0] != "(" or shape[3] != ")" or shape[4] not in ORIENTS:
                    raise ValueError
                component["place"] = (int(shape[1]), int(shape[2]), shape[4])
            except ValueError:
                raise Failure(f"{where}: unparsed placement of {words[1]} '{' '.join(shape)}'")
            index += 7
        elif keyword == "UNPLACED":
            index += 2
        elif keyword in COMPONENT_KEYWORDS:
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise Failure(f"{where}: unparsed component '{' '.join(words[:12])}'")
    return component


def parse_net(entry, where):
    split = re.search(r"\s\+\s+(?!SYNTHESIZED\b)", entry)
    head, tail = (entry[:split.start()], entry[split.start():]) if split else (entry, "")
    words = head.split()
    if len(words) < 2 or words[0] != "-":
        raise Failure(f"{where}: unparsed net '{' '.join(words[:8])}'")
    pins = []
    index = 2
    while index < len(words):
        group = words[index:index + 4]
        if group[:1] != ["("] or len(group) < 4:
            raise Failure(f"{where}: unparsed connection of net {words[1]} '{' '.join(group)}'")
        if group[3] == "+" and words[index + 4:index + 6] == ["SYNTHESIZED", ")"]:
            index += 6
        elif group[3] == ")":
            index += 4
        else:
            raise Failure(f"{where}: unparsed connection of net {words[1]} '{' '.join(group)}'")
        if group[1] == "*":
            raise Failure(f"{where}: net {words[1]} connects every '{group[2]}' pin, which is not read")
        pins.append((group[1], group[2]))
    unknown = sorted({word for word in re.findall(r"(?:^|\s)\+\s+(\S+)", tail)} - NET_KEYWORDS)
    if unknown:
        raise Failure(f"{where}: unparsed net {words[1]}, keyword {', '.join(unknown)}")
    return words[1], pins


def read_def(path):
    text = path.read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not units or not die:
        raise Failure(f"{path}: no {'UNITS' if not units else 'DIEAREA'} line")
    points = [int(value) for value in re.findall(r"-?\d+", die[1])]
    design = {"path": path, "scale": float(units[1]), "origin": (min(points[::2]), min(points[1::2])),
              "components": {}, "nets": {}, "scan": ""}

    for line, entry in statements(text, "COMPONENTS", path):
        component = parse_component(entry.split(), f"{path}:{line}")
        if component["name"] in design["components"]:
            raise Failure(f"{path}:{line}: component {component['name']} twice")
        design["components"][component["name"]] = component
    for line, entry in statements(text, "NETS", path):
        name, pins = parse_net(entry, f"{path}:{line}")
        if name in design["nets"]:
            raise Failure(f"{path}:{line}: net {name} twice")
        unknown = [inst for inst, _ in pins if inst != "PIN" and inst not in design["components"]]
        if unknown:
            raise Failure(f"{path}:{line}: net {name} connects {unknown[0]}, which is no component")
        design["nets"][name] = pins

    for name in ("COMPONENTS", "NETS"):
        declared = int(re.search(rf"^{name}\s+(\d+)", text, re.M)[1])
        if declared != len(design[name.lower()]):
            raise Failure(f"{path}: {len(design[name.lower()])} {name.lower()} read, {declared} declared")
    scan = re.search(r"^SCANCHAINS\s+\d+\s*;(.*?)^END SCANCHAINS", text, re.S | re.M)
    design["scan"] = scan[1] if scan else ""
    return design


# USED SPARES
def read_used(path):
    if not path.is_file():
        raise Failure(f"missing input: {path}")
    rows, header = {}, False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if not header:
            if fields != USED_HEADER:
                raise Failure(f"{where}: header '{line}' is not {', '.join(USED_HEADER)} (tab-separated)")
            header = True
            continue
        if len(fields) != len(USED_HEADER) or not all(field.strip() for field in fields):
            raise Failure(f"{where}: unparsed line '{line}', {len(USED_HEADER)} tab-separated fields expected")
        cluster, instance, cell, function, pin_list = (field.strip() for field in fields)
        if instance in rows:
            raise Failure(f"{where}: {instance} listed twice")
        pins = {}
        for entry in pin_list.split():
            found = re.fullmatch(r"([^=]+)=(\S+)", entry)
            if not found:
                raise Failure(f"{where}: unparsed pin '{entry}' of {instance}, PIN=NET expected")
            if found[1] in pins:
                raise Failure(f"{where}: pin {found[1]} of {instance} listed twice")
            pins[found[1]] = found[2]
        rows[instance] = {"where": where, "cluster": cluster, "cell": cell, "function": function, "pins": pins}
    if not header:
        raise Failure(f"{path}: no header line")
    return rows


# CLUSTERS
def box_of(component, masters, scale):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / scale, y / scale, x / scale + width, y / scale + height


def expected_cells(settings, masters):
    cells, inputs, numbers = {}, 0, Counter()
    for cell, short, count in settings["mix"]:
        if cell not in masters:
            raise Failure(f"spare cell {cell} is in no LEF")
        for _ in range(count):
            cells[f"{short}{numbers[short]}"] = cell
            numbers[short] += 1
            inputs += len(signal_pins(masters[cell], "INPUT"))
    for index in range(-(-inputs // settings["fanout"])):
        cells[f"{settings['tie_name']}{index}"] = settings["tie_cell"]
    return cells


def doubled_centre(component, masters, scale):
    x, y, orient = component["place"]
    width, height = (round(size * scale) for size in masters[component["master"]]["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return 2 * x + width, 2 * y + height


def signal_pins(master, direction):
    return [name for name, pin in master["pins"].items()
            if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


def check_layout(design, settings, masters, reach, used=None):
    problems = []
    components, nets, scale = design["components"], design["nets"], design["scale"]
    unknown = sorted({component["master"] for component in components.values()
                      if component["master"] not in masters and not MACRO_NAME.match(component["master"])})
    if unknown:
        raise Failure(f"{design['path']}: no LEF size for {', '.join(unknown[:5])}")
    if settings["tie_cell"] not in masters:
        raise Failure(f"tie cell {settings['tie_cell']} is in no LEF")
    tie_outputs = signal_pins(masters[settings["tie_cell"]], "OUTPUT")
    if len(tie_outputs) != 1:
        raise Failure(f"tie cell {settings['tie_cell']} has {len(tie_outputs)} outputs in the LEF")
    expected = expected_cells(settings, masters)
    for cell in set(expected.values()):
        if not masters[cell]["size"] or any(pin["direction"] is None for pin in masters[cell]["pins"].values()):
            raise Failure(f"{cell}: no size or pin direction in the LEF")

    # Cluster membership
    shorts = sorted({short for _, short, _ in settings["mix"]} | {settings["tie_name"]}, key=len, reverse=True)
    spare_name = re.compile(rf"^{re.escape(settings['prefix'])}_r(\d+)_c(\d+)_((?:{'|'.join(shorts)})\d+)$")
    clusters, owner = {}, {}
    for name, component in components.items():
        if not name.startswith(settings["prefix"] + "_"):
            continue
        found = spare_name.match(name)
        if not found:
            problems.append(f"{name} ({component['master']}) carries the spare prefix but no cluster name")
            continue
        key = (int(found[1]), int(found[2]))
        clusters.setdefault(key, {"cells": {}})["cells"][found[3]] = name
        owner[name] = key
    if not clusters:
        raise Failure(f"{design['path']}: no spare cluster")
    for component in (components[name] for name in owner):
        if component["place"] is None:
            raise Failure(f"{design['path']}: {component['name']} is not placed")

    pin_net, flops = {}, []
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net

    # Used spares
    kinds = list(dict.fromkeys(cell for cell, _, _ in settings["mix"]))
    spares = {name for name in owner if not (name.rpartition("_")[2].startswith(settings["tie_name"])
                                             and components[name]["master"] == settings["tie_cell"])}
    listed, used_counts = {}, Counter()
    for instance, row in (used or {}).items():
        where = row["where"]
        if instance not in components:
            problems.append(f"{where}: {instance} is not in the layout")
            continue
        master = components[instance]["master"]
        if instance not in spares:
            problems.append(f"{where}: {instance} ({master}) is not a spare")
            continue
        listed[instance] = row["pins"]
        key = owner[instance]
        used_counts[key, master] += 1
        cluster = f"{settings['prefix']}_r{key[0]}_c{key[1]}"
        if row["cluster"] != cluster:
            problems.append(f"{where}: {instance} is in cluster {cluster}, not {row['cluster']}")
        if row["cell"] != master:
            problems.append(f"{where}: {instance} is a {master}, not a {row['cell']}")
        pins = signal_pins(masters[master], "INPUT") + signal_pins(masters[master], "OUTPUT") \
            + signal_pins(masters[master], "INOUT")
        for pin, net in row["pins"].items():
            if pin not in pins:
                problems.append(f"{where}: {master} has no signal pin {pin}")
                continue
            found = pin_net.get((instance, pin))
            if found != net:
                problems.append(f"{where}: {instance}/{pin} is on {f'net {found}' if found else 'no net'} "
                                f"in the layout, the list says {net}")

    for key, cluster in sorted(clusters.items()):
        label = f"r{key[0]}_c{key[1]}"
        cells = cluster["cells"]
        faults = [f"no {settings['prefix']}_{label}_{short} ({cell})" for short, cell in expected.items()
                  if short not in cells]
        faults += [f"{cells[short]} is a {components[cells[short]]['master']}, not a {cell}"
                   for short, cell in expected.items() if short in cells and components[cells[short]]["master"] != cell]
        faults += [f"{cells[short]} is not in the mix" for short in sorted(set(cells) - set(expected))]
        problems += [f"cluster {label}: {fault}" for fault in faults]
        cluster["complete"] = not faults
        boxes = [box_of(components[name], masters, scale) for name in cells.values()]
        cluster["position"] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
                               - design["origin"][0] / scale,
                               (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
                               - design["origin"][1] / scale)
        cluster["area"] = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        cluster["counts"] = Counter(components[name]["master"] for name in cells.values())

        # Ties
        ties = [name for short, name in cells.items() if short.startswith(settings["tie_name"])
                and components[name]["master"] == settings["tie_cell"]]
        spare_inputs = {(name, pin) for short, name in cells.items() if name not in ties
                        for pin in signal_pins(masters[components[name]["master"]], "INPUT")}
        cluster["ties"] = []
        for tie in sorted(ties):
            net = pin_net.get((tie, tie_outputs[0]))
            if net is None:
                problems.append(f"cluster {label}: tie {tie} drives no net")
                continue
            loads = [pin for pin in nets[net] if pin != (tie, tie_outputs[0])]
            strangers = [f"{inst}/{pin}" for inst, pin in loads if (inst, pin) not in spare_inputs]
            if strangers:
                problems.append(f"cluster {label}: tie net {net} leaves its cluster's spare inputs at "
                                f"{', '.join(strangers[:4])}")
            if len(loads) > settings["fanout"]:
                problems.append(f"cluster {label}: tie net {net} has {len(loads)} loads, "
                                f"more than {settings['fanout']}")
            cluster["ties"].append((net, len(loads)))
        tie_nets = {net for net, _ in cluster["ties"]}

        # Spare pins
        cluster["outputs"] = []
        for short, name in sorted(cells.items()):
            if name in ties:
                continue
            master = masters[components[name]["master"]]
            clean = name not in listed
            if name in listed:
                unlisted = ", and the list gives no net for it"
            else:
                unlisted = "" if used is None else f", and {name} is not in the list of used spares"
            for pin in signal_pins(master, "INPUT"):
                net = pin_net.get((name, pin))
                if pin in listed.get(name, ()):
                    continue
                if net is None:
                    problems.append(f"cluster {label}: input {name}/{pin} is on no net")
                elif net not in tie_nets:
                    kind = "clock pin" if pin == CLOCK_PIN else "input"
                    problems.append(f"cluster {label}: {kind} {name}/{pin} is on net {net}, "
                                    f"not a tie net of its own cluster{unlisted}")
                clean = clean and net in tie_nets
            for pin in signal_pins(master, "OUTPUT") + signal_pins(master, "INOUT"):
                net = pin_net.get((name, pin))
                cluster["outputs"].append((f"{short}/{pin}", net))
                if net is not None and pin not in listed.get(name, ()):
                    problems.append(f"cluster {label}: output {name}/{pin} is on net {net}{unlisted}")
                clean = clean and net is None
            if all(pin in master["pins"] for pin in SCAN_PINS):
                flops.append((name, clean))

        # Last of a kind
        cluster["used"] = sorted(name for name in cells.values() if name in listed)
        for cell in kinds:
            taken = used_counts[key, cell]
            if taken and taken >= cluster["counts"][cell]:
                problems.append(f"cluster {label}: no unused {cell} left, the list takes {taken} of "
                                f"{cluster['counts'][cell]}")

    # Scan chains
    chained = []
    if design["scan"]:
        chained = sorted(set(re.findall(rf"\b({re.escape(settings['prefix'])}_r\d+_c\d+_\w+)", design["scan"])))
        problems += [f"{name} is in a scan chain" for name in chained]

    # Coverage
    design_cells = []
    for name, component in components.items():
        master = component["master"]
        if name in owner or FILL_MASTER.match(master) or MACRO_NAME.match(master) \
                or masters[master]["class"] == "BLOCK":
            continue
        if component["place"] is None:
            raise Failure(f"{design['path']}: design cell {name} is not placed")
        design_cells.append((name.replace("\\", ""), component))

    complete = [(key, cluster["position"]) for key, cluster in sorted(clusters.items()) if cluster["complete"]]
    worst = None
    for name, component in design_cells if complete else ():
        box = box_of(component, masters, scale)
        x = (box[0] + box[2]) / 2 - design["origin"][0] / scale
        y = (box[1] + box[3]) / 2 - design["origin"][1] / scale
        distance, key = min((abs(x - cx) + abs(y - cy), key) for key, (cx, cy) in complete)
        farthest = clusters[key].get("farthest")
        if farthest is None or distance > farthest[0]:
            clusters[key]["farthest"] = (distance, name)
        if worst is None or distance > worst[0]:
            worst = (distance, name, key)
        if distance > reach:
            problems.append(f"design cell {name} lies {distance:.1f} um from the nearest complete cluster "
                            f"r{key[0]}_c{key[1]}, beyond the reach of {reach:.1f} um")
    if not complete:
        problems.append("no complete cluster, so the coverage cannot be measured")
    elif not design_cells:
        problems.append("no design cell, so the coverage cannot be measured")

    # Coverage by kind
    unused = {cell: [] for cell in kinds}
    for name in spares - set(used or ()):
        if components[name]["master"] in unused:
            unused[components[name]["master"]].append((*doubled_centre(components[name], masters, scale), name))
    cells = [(*doubled_centre(component, masters, scale), name) for name, component in design_cells]
    kind_worst = {}
    for cell in kinds:
        if not unused[cell]:
            problems.append(f"no unused {cell} is left in any cluster")
            kind_worst[cell] = None
            continue
        nearest = nearest_spares(cells, unused[cell])
        limit = reach * 2 * scale
        kind_worst[cell] = None
        for (_, _, name), (distance, spare) in zip(cells, nearest):
            if kind_worst[cell] is None or distance > kind_worst[cell][0]:
                kind_worst[cell] = (distance, name, spare)
            if distance > limit:
                problems.append(f"design cell {name} lies {distance / 2 / scale:.1f} um from the nearest unused "
                                f"{cell}, {spare}, beyond the reach of {reach:.1f} um")
        if kind_worst[cell]:
            kind_worst[cell] = (kind_worst[cell][0] / 2 / scale, *kind_worst[cell][1:])

    return {"clusters": clusters, "problems": problems, "worst": worst, "design_cells": len(design_cells),
            "flops": flops, "chained": chained, "kinds": kind_worst, "used": used,
            "listed": {name: used[name] for name in listed}}


def nearest_spares(cells, spares):
    # Cells share a centre line per row, so each row is a one-dimensional search: a sweep from the
    # left keeps the best of |y - sy| - sx over the spares passed, one from the right |y - sy| + sx.
    # Coordinates are integers (twice the DEF units), so the distances are exact.
    spares = sorted(spares)
    rows = {}
    for index, (x, y, _) in enumerate(cells):
        rows.setdefault(y, []).append((x, index))
    nearest = [None] * len(cells)
    for y, row in rows.items():
        row.sort()
        offsets = [(abs(y - sy), sx, name) for sx, sy, name in spares]
        best, position = None, 0
        for x, index in row:
            while position < len(offsets) and offsets[position][1] <= x:
                rise, sx, name = offsets[position]
                if best is None or rise - sx < best[0]:
                    best = (rise - sx, name)
                position += 1
            if best is not None:
                nearest[index] = (x + best[0], best[1])
        best, position = None, len(offsets) - 1
        for x, index in reversed(row):
            while position >= 0 and offsets[position][1] >= x:
                rise, sx, name = offsets[position]
                if best is None or rise + sx < best[0]:
                    best = (rise + sx, name)
                position -= 1
            if best is not None and (nearest[index] is None or best[0] - x < nearest[index][0]):
                nearest[index] = (best[0] - x, best[1])
    return nearest


# REPORT
def mix_counts(counts, settings, strip=""):
    order = [cell for cell, _, _ in settings["mix"]] + [settings["tie_cell"]]
    cells = sorted(counts, key=lambda cell: (order.index(cell) if cell in order else len(order), cell))
    return ", ".join(f"{cell.removeprefix(strip)} {counts[cell]}" for cell in cells)


def summary(result, settings, reach):
    clusters = result["clusters"].values()
    ties = [tie for cluster in clusters for tie in cluster["ties"]]
    tie_cells = sum(cluster["counts"][settings["tie_cell"]] for cluster in clusters)
    cells = sum(sum(cluster["counts"].values()) for cluster in clusters)
    lines = [f"{len(clusters)} clusters, {sum(cluster['complete'] for cluster in clusters)} complete",
             f"{cells - tie_cells} spares and {tie_cells} ties, {cells} cells, "
             f"{sum(cluster['area'] for cluster in clusters):.1f} um2",
             f"{len(ties)} tie nets, at most {max((loads for _, loads in ties), default=0)} loads on one "
             f"(limit {settings['fanout']} loads, the tie's own output not counted)",
             f"{sum(clean for _, clean in result['flops'])} of {len(result['flops'])} spare flops with every "
             f"input on a tie net and Q open, {len(result['chained'])} in a scan chain"]
    if result["worst"]:
        distance, name, key = result["worst"]
        lines.append(f"worst coverage {distance:.1f} um (reach {reach:.1f} um), {name} "
                     f"from cluster r{key[0]}_c{key[1]}, over {result['design_cells']} design cells")
    if result["used"] is not None:
        taken = Counter(cluster_of(name, result) for name in result["listed"])
        lines.append(f"{len(result['listed'])} used spare{'' if len(result['listed']) == 1 else 's'} "
                     f"of {len(result['used'])} listed, from {len(taken)} cluster{'' if len(taken) == 1 else 's'}"
                     + (": " + ", ".join(f"r{key[0]}_c{key[1]} {count}" for key, count in sorted(taken.items()))
                        if taken else ""))
    width = max(len(cell) for cell in result["kinds"])
    for cell, worst in result["kinds"].items():
        lines.append(f"unused {cell:{width}} " + (f"worst {worst[0]:6.1f} um, {worst[1]} from {worst[2]}"
                                                  if worst else "none left"))
    return lines


def cluster_of(name, result):
    return next(key for key, cluster in result["clusters"].items() if name in cluster["used"])


def listing(design, result, settings, reach):
    lines = [f"SPARE CLUSTERS, layout {design['path']}", "",
             "Positions are the centre of the bounding box of a cluster's cells, in um from the die's lower left",
             "corner. Tie nets count loads, the tie's own output left out. The farthest design cell is the",
             f"farthest of those whose nearest complete cluster this is (Manhattan, reach {reach:.1f} um).",
             "The worst distance of each kind runs from a design cell's centre to the nearest spare of that kind",
             "that the list of used spares does not take.", ""]
    lines += summary(result, settings, reach)
    lines += ["", f"{'cluster':10}{'x':>10}{'y':>10}  {'complete':9}{'farthest':>10}  design cell"]
    for key, cluster in sorted(result["clusters"].items()):
        farthest = cluster.get("farthest")
        lines.append(f"{f'r{key[0]}_c{key[1]}':10}{cluster['position'][0]:10.2f}{cluster['position'][1]:10.2f}  "
                     f"{'yes' if cluster['complete'] else 'NO':9}"
                     + (f"{farthest[0]:10.1f}  {farthest[1]}" if farthest else f"{'-':>10}"))

    lines += ["", "CLUSTERS"]
    for key, cluster in sorted(result["clusters"].items()):
        open_outputs = [pin for pin, net in cluster["outputs"] if net is None]
        connected = [f"{pin} on {net}" for pin, net in cluster["outputs"] if net is not None]
        lines += ["", f"r{key[0]}_c{key[1]}",
                  "  cells      " + mix_counts(cluster["counts"], settings),
                  "  tie nets   " + ", ".join(f"{net} {loads}" for net, loads in cluster["ties"]),
                  f"  outputs    {len(open_outputs)} open: {' '.join(open_outputs)}",
                  f"  connected  {', '.join(connected) if connected else 'none'}"]
        for index, name in enumerate(cluster["used"]):
            lines.append(f"  {'used' if index == 0 else '':11}{name}: {result['listed'][name]['function']}")
    return lines


def rst_table(rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in rows:
        lines += [f"   * - {row[0]}"] + [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def spare_map(results, settings):
    # No title: the integration notes include the map under a heading of their own, and its headings
    # take the level below that one.
    lists = [label for label, (_, result) in results.items() if result["used"] is not None]
    source = "the final DEF" + (" and the list of used spares" if lists else "")
    lines = [f".. Generated by scripts/spare_clusters.py (make spare-map) from {source}",
             "   of each grade. Do not edit.", "",
             "Each grade of the bnd block carries identical clusters of spare cells for metal-only changes.",
             "The clusters sit on a staggered grid over the band of standard cells between the north and"]
    if lists:
        lines += ["south macro rows, and one more sits in the north pin gap. Every input of an unused spare is",
                  f"tied by a ``{settings['tie_cell']}`` of its own cluster, and no output of an unused spare is "
                  "connected.",
                  "A used spare is wired as the list of used spares of its grade gives it, and its unlisted",
                  "inputs stay tied. The position of a cluster is the centre of the bounding box of its cells,",
                  "measured from the lower left corner of the die.", ""]
    else:
        lines += ["south macro rows, and one more sits in the north pin gap. Every spare input is tied by a",
                  f"``{settings['tie_cell']}`` of its own cluster, and no spare output is connected. The position of",
                  "a cluster is the centre of the bounding box of its cells, measured from the lower left corner of",
                  "the die.", ""]
    lines += [f"Every standard cell must lie within {settings['reach']:g} um (Manhattan) of a complete cluster.",
              "The farthest cell of each grade is:", ""]
    for label, (_, result) in results.items():
        line = f"* {label}: {result['worst'][0]:.1f} um, {len(result['clusters'])} clusters"
        if result["used"] is not None:
            taken = {cluster_of(name, result) for name in result["listed"]}
            line += (f", {len(result['listed'])} spare{'' if len(result['listed']) == 1 else 's'} used in "
                     f"{len(taken)} cluster{'' if len(taken) == 1 else 's'}")
        lines.append(line)
    lines += ["", "Cluster mix", "^^^^^^^^^^^", ""]
    rows = [["Cell", "Name", "Count"]]
    rows += [[f"``{cell}``", f"``{short}``", str(count)] for cell, short, count in settings["mix"]]
    ties = max(cluster["counts"][settings["tie_cell"]] for _, result in results.values()
               for cluster in result["clusters"].values())
    rows.append([f"``{settings['tie_cell']}``", f"``{settings['tie_name']}``",
                 f"{ties}, one for every {settings['fanout']} spare inputs"])
    lines += rst_table(rows)
    lines += [f"Instances are named ``{settings['prefix']}_r<row>_c<column>_<name><n>``, and each tie net after "
              "its tie with ``_net`` added.", ""]

    lines += ["Reach of each kind", "^^^^^^^^^^^^^^^^^^", "",
              f"Every standard cell must also lie within {settings['reach']:g} um of an unused spare of each kind,",
              "measured between the centres of the two cells. The worst distance of each kind is:", ""]
    rows = [["Cell"] + [f"{label} (um)" for label in results]]
    for cell in dict.fromkeys(cell for cell, _, _ in settings["mix"]):
        worst = [result["kinds"][cell] for _, result in results.values()]
        rows.append([f"``{cell}``"] + [f"{value[0]:.1f}" if value else "none left" for value in worst])
    lines += rst_table(rows)

    for label, (_, result) in results.items():
        lines += [f"Clusters at {label}", "^" * len(f"Clusters at {label}"), ""]
        header = ["Cluster", "x (um)", "y (um)", "Cells", "Tie nets (loads)"]
        if result["used"] is not None:
            count = len(result["listed"])
            lines += [f"{count} spare{' is' if count == 1 else 's are'} used in this grade. The last column names "
                      "each used spare and its function.", ""]
            header.append("Used")
        rows = [header]
        for key, cluster in sorted(result["clusters"].items()):
            prefix = f"{settings['prefix']}_r{key[0]}_c{key[1]}_"
            cells = mix_counts(cluster["counts"], settings, strip="sg13g2_")
            row = [f"``{prefix[:-1]}``", f"{cluster['position'][0]:,.2f}", f"{cluster['position'][1]:,.2f}", cells,
                   f"{len(cluster['ties'])} ({', '.join(str(loads) for _, loads in cluster['ties'])})"]
            if result["used"] is not None:
                row.append("; ".join(f"``{name.removeprefix(prefix)}`` ({result['listed'][name]['function']})"
                                     for name in cluster["used"]) or "none")
            rows.append(row)
        widths = (18, 10, 10, 46, 16) if result["used"] is None else (16, 9, 9, 34, 12, 20)
        lines += rst_table(rows, widths=widths)
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Spare cell clusters of a layout: completeness, ties and reach.")
    parser.add_argument("--def", dest="layouts", action="append", required=True, metavar="[LABEL=]DEF",
                        help="layout, labelled when several are given")
    parser.add_argument("--used", action="append", default=[], metavar="[LABEL=]TSV",
                        help="list of the used spares of the layout with that label")
    parser.add_argument("--settings", type=Path, required=True, help="the spare stage's settings")
    parser.add_argument("--lef", type=Path, action="append", required=True, help="LEF files, or a file listing them")
    parser.add_argument("--out", type=Path, required=True, help="folder of the listing")
    parser.add_argument("--reach", type=float, help="um, tighter than the settings' spare_reach")
    parser.add_argument("--rst", type=Path, help="file for the spare map of every layout given")
    args = parser.parse_args()

    layouts, lists = {}, {}
    for entry in args.layouts:
        label, _, path = entry.rpartition("=")
        layouts[label or "layout"] = Path(path)
    if len(layouts) != len(args.layouts):
        print("spare_clusters: FAIL two layouts with one label")
        return 1
    for entry in args.used:
        label, _, path = entry.rpartition("=")
        if not label and len(layouts) == 1:
            label = next(iter(layouts))
        if label not in layouts or label in lists:
            reason = "a second list for one layout" if label in lists else \
                f"no layout labelled {label}" if label else "no label, and several layouts"
            print(f"spare_clusters: FAIL --used {entry}: {reason}")
            return 1
        lists[label] = Path(path)

    results, failed = {}, False
    try:
        if not args.settings.is_file():
            raise Failure(f"missing input: {args.settings}")
        settings = read_settings(args.settings)
        reach = settings["reach"] if args.reach is None else args.reach
        if reach > settings["reach"]:
            raise Failure(f"--reach {reach} um is wider than the settings' {settings['reach']} um")
        masters = read_lef(lef_files(args.lef))
        for label, path in layouts.items():
            if not path.is_file():
                raise Failure(f"missing input: {path}")
            used = read_used(lists[label]) if label in lists else None
            design = read_def(path)
            result = check_layout(design, settings, masters, reach, used)
            out = args.out / label if len(layouts) > 1 else args.out
            out.mkdir(parents=True, exist_ok=True)
            (out / "spare_clusters.txt").write_text("\n".join(listing(design, result, settings, reach)) + "\n")
            head = f"spare_clusters: {label}: " if len(layouts) > 1 else "spare_clusters: "
            print(f"{head}layout {path}" + (f", used spares {lists[label]}" if label in lists else ""))
            for line in summary(result, settings, reach):
                print(head + line)
            for problem in result["problems"][:FAILURES_SHOWN]:
                print(f"{head}FAIL {problem}")
            if result["problems"]:
                count = len(result["problems"])
                print(f"{head}FAIL {count} problem{'s' if count > 1 else ''}, listing {out / 'spare_clusters.txt'}")
                failed = True
            else:
                print(f"{head}PASS listing {out / 'spare_clusters.txt'}")
            results[label] = (design, result)
    except Failure as failure:
        for line in str(failure).splitlines():
            print(f"spare_clusters: FAIL {line}")
        return 1

    if failed:
        return 1
    if args.rst:
        args.rst.write_text(spare_map(results, settings))
        print(f"spare_clusters: map of {', '.join(results)} in {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
