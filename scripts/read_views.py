#!/usr/bin/env python3
import argparse
import csv
import filecmp
import hashlib
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "bnd"
CORNERS = ("slow", "fast")
ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
CLOCKS = ("clk_core", "clk_mac")
INTERFACES = (
    ("demod_input", "demod_* inputs", "clk_core"),
    ("erase_output", "erase_* outputs", "clk_core"),
    ("mac_input", "mac_* inputs", "clk_mac"),
    ("mac_output", "mac_* outputs", "clk_mac"),
    ("stat_input", "stat_* inputs", "clk_mac"),
    ("stat_output", "stat_* outputs", "clk_mac"),
)
README_VIEWS = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}_slow.lib", f"{TOP}_fast.lib", f"{TOP}.v", f"{TOP}_slow.spef",
                f"{TOP}_fast.spef", f"sdc/{TOP}_func.sdc", f"sdc/{TOP}_shift.sdc",
                f"{TOP}.scandef"]
REFERENCE = re.compile(r"\[list -clock (\S+) -reference_pin \[get_pins \{([^{}]*)\}\]\]")
SOURCE = re.compile(r"^([ \t]*source[ \t]+)(\S+)[ \t]*$", re.M)
# The model's arcs are table look-ups of the same extracted paths, so after the reference-pin offset it
# should agree with the routed block to a few ps. 20 ps is under the 50 ps hold uncertainty and far below
# the errors of a stale view or of one written with two corners loaded.
TOLERANCE_NS = 0.020


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []
        self.rows = []

    def add(self, text=""):
        self.lines.append(text)

    def fail(self, text):
        self.failures.append(text)
        self.lines.append(f"FAIL {text}")

    def row(self, **values):
        self.rows.append(values)


def microns(value, units):
    return value / units


# HAND-OFF AND LAYOUT FILES
def view_files(arguments):
    handoff, flow, kit = Path(arguments.handoff), Path(arguments.flow), Path(arguments.kit)
    files = {
        "abstract": Path(arguments.lef) if arguments.lef else handoff / f"{TOP}.lef",
        "layout": handoff / f"{TOP}.gds",
        "readme": handoff / "README.txt",
        "netlist": handoff / f"{TOP}.v",
        "scandef": handoff / f"{TOP}.scandef",
        "func_sdc": handoff / "sdc" / f"{TOP}_func.sdc",
        "shift_sdc": handoff / "sdc" / f"{TOP}_shift.sdc",
        "routed_def": flow / "6_final.def",
        "routed_netlist": flow / "6_final.v",
        "routed_scandef": flow / "scan_chains.scandef",
        "tech_lef": Path(arguments.platform) / "lef" / "sg13g2_tech.lef",
        "cell_lef": Path(arguments.platform) / "lef" / "sg13g2_stdcell.lef",
        "sram_lef_list": kit / "sram_lef.txt",
    }
    for corner in CORNERS:
        files[f"liberty_{corner}"] = handoff / f"{TOP}_{corner}.lib"
        files[f"spef_{corner}"] = handoff / f"{TOP}_{corner}.spef"
        files[f"routed_spef_{corner}"] = flow / f"6_final_{corner}.spef"
        files[f"sram_lib_list_{corner}"] = kit / f"sram_lib_{corner}.txt"
    return files


def check_files(files, report):
    missing = [f"{name} ({path})" for name, path in files.items() if not path.is_file() or not path.stat().st_size]
    for name in [name for name in files if name.endswith("_list")]:
        if files[name].is_file():
            missing += [f"{name} entry {entry}" for entry in files[name].read_text().split() if not Path(entry).is_file()]
    for item in missing:
        report.fail(f"missing or empty: {item}")
    return not missing


def check_copies(files, report):
    pairs = [("netlist", "routed_netlist"), ("scandef", "routed_scandef")]
    pairs += [(f"spef_{corner}", f"routed_spef_{corner}") for corner in CORNERS]
    for view, source in pairs:
        same = filecmp.cmp(files[view], files[source], shallow=False)
        text = f"{files[view]} equals {files[source]}"
        if same:
            report.add(f"ok   {text}")
        else:
            report.fail(f"{text}: it differs, so the view is stale")
    for corner in CORNERS:
        with open(files[f"spef_{corner}"], errors="replace") as spef:
            head = spef.read(4096)
        if not re.search(rf'^\*DESIGN\s+"{TOP}"', head, re.M):
            report.fail(f"{files[f'spef_{corner}']} names no *DESIGN \"{TOP}\"")
    scandef = files["scandef"].read_text(errors="replace")
    chains = re.search(r"^SCANCHAINS\s+(\d+)\s*;(.*?)^END SCANCHAINS", scandef, re.S | re.M)
    if not chains or int(chains[1]) != len(re.findall(r"^\s*-\s+\S+", chains[2], re.M)) or not int(chains[1]):
        report.fail(f"{files['scandef']} has no readable SCANCHAINS section")
    else:
        report.add(f"ok   {files['scandef'].name}: {chains[1]} scan chains")
    for name in ("func_sdc", "shift_sdc"):
        if re.search(r"^\s*set_driving_cell\b", files[name].read_text(), re.M):
            report.fail(f"{files[name]} still sets a driving cell")


def check_layout_and_readme(files, handoff, report):
    with open(files["layout"], "rb") as layout:
        if layout.read(4) != b"\x00\x06\x00\x02":
            report.fail(f"{files['layout']} does not open with a GDSII HEADER record")
    listed = {}
    for line in files["readme"].read_text(errors="replace").splitlines():
        found = re.match(r"(\S+)\s+(\d+)\s+([0-9a-f]{16})\s", line)
        if found:
            listed[found[1]] = (int(found[2]), found[3])
    stale = []
    for name in README_VIEWS:
        path = handoff / name
        if name not in listed:
            report.fail(f"{files['readme']} names no {name}")
            continue
        if not path.is_file():
            report.fail(f"{files['readme']} names {name}, which is not in the hand-off")
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as view:
            for block in iter(lambda: view.read(1 << 22), b""):
                digest.update(block)
        if listed[name] != (path.stat().st_size, digest.hexdigest()[:16]):
            stale.append(name)
    for name in stale:
        report.fail(f"{files['readme']} gives another size or digest for {name}, so one of them is stale")
    others = sorted(str(path.relative_to(handoff)) for path in handoff.rglob("*") if path.is_file()
                    and path.suffix not in (".log", ".txt") and path.name != "stamp"
                    and str(path.relative_to(handoff)) not in listed)
    if not stale and set(README_VIEWS) <= set(listed):
        report.add(f"ok   README.txt names the {len(README_VIEWS)} views with their sizes and digests")
    if others:
        report.add(f"note in the hand-off but not in README.txt, and not read back: {', '.join(others)}")


# CONSTRAINTS
# The wrapper has none of the block's register pins, so its copies of the SDC drop the reference pins
# and count the port budgets from the clock ports. The routed session reads the hand-off SDC as it is.
def model_constraints(handoff, work, report):
    folder, copies = handoff / "sdc", work / "sdc"
    copies.mkdir(exist_ok=True)
    for stale in copies.glob("*.sdc"):
        stale.unlink()
    references = {}
    problems = []
    for path in sorted(folder.glob("*.sdc")):
        text = path.read_text()
        for clock, pin in REFERENCE.findall(text):
            references.setdefault(clock, set()).add(pin)

        def redirect(found):
            target = Path(found[2])
            if not target.is_file() or target.resolve() != (folder / target.name).resolve():
                problems.append(f"{path.name} sources {found[2]}, which is no SDC of {folder}")
                return found[0]
            return f"{found[1]}{(copies / target.name).resolve()}"

        sources = len(re.findall(r"^[ \t]*source\b", text, re.M))
        text, redirected = SOURCE.subn(redirect, text)
        if redirected != sources:
            problems.append(f"{path.name}: {sources - redirected} source lines of an unknown form")
        text = REFERENCE.sub(lambda found: f"[list -clock {found[1]}]", text)
        for word in ("-reference_pin", "at_mean_arrival", "/opt/signoff"):
            if word in text:
                problems.append(f"{path.name} still holds {word} after the substitution")
        (copies / path.name).write_text(text)
    for clock in CLOCKS:
        pins = references.get(clock, set())
        if len(pins) != 1:
            problems.append(f"the hand-off SDC names {len(pins)} reference pins of {clock}, not one")
    for text in problems:
        report.fail(f"SDC copy for the wrapper: {text}")
    if not problems:
        report.add(f"ok   SDC copies for the wrapper in {copies}, reference pins removed")
    return {clock: min(pins) for clock, pins in references.items()}


# NETLIST PORTS AND WRAPPER
def netlist_ports(path):
    with open(path, errors="replace") as netlist:
        head = netlist.read(1 << 16)
    module = re.search(rf"module\s+{TOP}\s*\((.*?)\);(.*?)\n\s*\n", head, re.S)
    if not module:
        raise ValueError(f"no header of module {TOP} in {path}")
    order = [name.strip() for name in module[1].split(",")]
    declared = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", module[2], re.M)
    if sorted(name for _, _, name in declared) != sorted(order):
        raise ValueError(f"the port list and declarations of {TOP} in {path} disagree")
    return order, declared


def write_wrapper(path, order, declared):
    lines = [f"module {TOP}_wrapper ({', '.join(order)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declared]
    lines.append(f"  {TOP} u_{TOP} ({', '.join(f'.{name}({name})' for name in order)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# OPENROAD SESSIONS
def run_session(arguments, work, name, settings):
    result = work / f"{name}.txt"
    paths = work / f"{name}.rpt"
    log = work / f"{name}.log"
    for stale in (result, paths):
        stale.unlink(missing_ok=True)
    environment = dict(os.environ, PLATFORM_DIR=str(arguments.platform), KIT_DIR=str(arguments.kit),
                       VIEWS_RESULT=str(result), VIEWS_PATHS=str(paths), **settings)
    command = [arguments.openroad, "-threads", str(arguments.threads), "-no_init", "-no_splash", "-exit",
               str(ROOT / "scripts" / "read_views.tcl")]
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    except OSError as error:
        status = str(error)
    seconds = time.monotonic() - start
    records = [line.split("\t") for line in result.read_text().splitlines()] if result.exists() else []
    if status != 0 or not records or records[-1] != ["done"]:
        return name, None, f"session {name} failed ({status}, log {log})", seconds
    return name, records, None, seconds


def sessions(arguments, files, wrapper, references):
    jobs = {
        "abstract": {"VIEWS_STEP": "abstract", "VIEWS_LEF": str(files["abstract"])},
        "layout": {"VIEWS_STEP": "layout", "VIEWS_DEF": str(files["routed_def"])},
    }
    for corner in CORNERS:
        jobs[f"routed_{corner}"] = {
            "VIEWS_STEP": "routed", "VIEWS_CORNER": corner, "VIEWS_NETLIST": str(files["routed_netlist"]),
            "VIEWS_SPEF": str(files[f"routed_spef_{corner}"]), "VIEWS_SDC": str(files["func_sdc"]),
            "VIEWS_REFERENCES": " ".join(f"{clock} {{{pin}}}" for clock, pin in sorted(references.items()))}
        jobs[f"model_{corner}"] = {
            "VIEWS_STEP": "model", "VIEWS_CORNER": corner, "VIEWS_LEF": str(files["abstract"]),
            "VIEWS_LIBERTY": str(files[f"liberty_{corner}"]), "VIEWS_WRAPPER": str(wrapper),
            "VIEWS_SDC": str(Path(arguments.work) / "sdc" / files["func_sdc"].name)}
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        runs = [pool.submit(run_session, arguments, Path(arguments.work), name, settings)
                for name, settings in jobs.items()]
        return [run.result() for run in runs]


# ABSTRACT AGAINST LAYOUT
def read_shapes(records):
    units = size = die = None
    ports, obstructions = {}, []
    for record in records:
        kind = record[0]
        if kind == "units":
            units = int(record[1])
        elif kind == "size":
            size = (0, 0, int(record[1]), int(record[2]))
        elif kind == "die":
            die = tuple(int(value) for value in record[1:5])
        elif kind == "port":
            ports[record[1]] = {"direction": record[2], "use": record[3], "shapes": []}
        elif kind == "shape":
            ports[record[1]]["shapes"].append((record[2], *(int(value) for value in record[3:7])))
        elif kind == "obstruction":
            obstructions.append((record[2], *(int(value) for value in record[3:7])))
    return {"units": units, "outline": size or die, "ports": ports, "obstructions": obstructions}


def side_of(shape, outline):
    _, x0, y0, x1, y1 = shape
    sides = []
    if x0 <= outline[0]:
        sides.append("west")
    if x1 >= outline[2]:
        sides.append("east")
    if y0 <= outline[1]:
        sides.append("south")
    if y1 >= outline[3]:
        sides.append("north")
    return "+".join(sides) or "inside"


def port_place(port, outline):
    layers = sorted({shape[0] for shape in port["shapes"]})
    sides = sorted({side_of(shape, outline) for shape in port["shapes"]})
    return "+".join(sides), "+".join(layers)


def coverage(rectangles, outline):
    # Covered area and the uncovered rectangles inside the outline, by vertical slabs.
    x0, y0, x1, y1 = outline
    rectangles = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in rectangles]
    rectangles = [box for box in rectangles if box[0] < box[2] and box[1] < box[3]]
    edges = sorted({x0, x1} | {box[0] for box in rectangles} | {box[2] for box in rectangles})
    covered, openings = 0, []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in rectangles if box[0] <= left and box[2] >= right)
        position = y0
        gaps = []
        for low, high in spans:
            if low > position:
                gaps.append((position, low))
            position = max(position, high)
        if position < y1:
            gaps.append((position, y1))
        covered += (right - left) * ((y1 - y0) - sum(high - low for low, high in gaps))
        for low, high in gaps:
            joined = next((index for index, box in enumerate(openings)
                           if box[2] == left and box[1] == low and box[3] == high), None)
            if joined is None:
                openings.append([left, low, right, high])
            else:
                openings[joined][2] = right
    return covered, openings


def bus_name(port):
    found = re.match(r"(.+)\[(\d+)\]$", port)
    return (found[1], int(found[2])) if found else (port, None)


def check_abstract(abstract, layout, report):
    units = abstract["units"]
    outline, die = abstract["outline"], layout["outline"]
    width, height = (microns(value, units) for value in outline[2:])
    die_text = ", ".join(f"{microns(value, units):.2f}" for value in die)
    report.add(f"Outline: SIZE {width:.2f} x {height:.2f} um; DEF die ({die_text}) um")
    shifted = (die[2] - die[0], die[3] - die[1])
    if shifted != outline[2:]:
        report.fail(f"the LEF SIZE {width:.2f} x {height:.2f} um differs from the DEF die")
    report.row(section="outline", item="width_um", view=width, reference=microns(shifted[0], units))
    report.row(section="outline", item="height_um", view=height, reference=microns(shifted[1], units))

    # Ports by side and layer
    places = {name: port_place(port, outline) for name, port in abstract["ports"].items()}
    counts = {}
    for name, (side, layer) in places.items():
        counts[(side, layer)] = counts.get((side, layer), 0) + 1
    report.add("")
    report.add(f"{'side':<8} {'layer':<10} {'ports':>5}")
    for (side, layer), count in sorted(counts.items()):
        report.add(f"{side:<8} {layer:<10} {count:>5}")
        report.row(section="lef_ports", item=f"{side} {layer}", view=count)

    buses = {}
    for name, port in abstract["ports"].items():
        bus, index = bus_name(name)
        side, layer = places[name]
        along = 1 if side in ("west", "east") else 0
        centres = [(shape[1 + along] + shape[3 + along]) / 2 for shape in port["shapes"]]
        entry = buses.setdefault((bus, side, layer), {"indices": [], "centres": []})
        entry["indices"].append(index)
        entry["centres"] += centres
    report.add("")
    report.add(f"{'port or bus':<22} {'side':<8} {'layer':<10} {'ports':>5}  position (um)")
    for (bus, side, layer), entry in sorted(buses.items(), key=lambda item: (item[0][1], item[0][0])):
        indices = [index for index in entry["indices"] if index is not None]
        label = f"{bus}[{max(indices)}:{min(indices)}]" if indices else bus
        axis = "y" if side in ("west", "east") else "x"
        low, high = microns(min(entry["centres"]), units), microns(max(entry["centres"]), units)
        if side == "inside":
            position = f"{len(entry['centres'])} stripes, x {low:.2f} to {high:.2f}"
        elif low == high:
            position = f"{axis} {low:.2f}"
        else:
            position = f"{axis} {low:.2f} to {high:.2f}"
        report.add(f"{label:<22} {side:<8} {layer:<10} {len(entry['indices']):>5}  {position}")

    # Obstructions
    report.add("")
    report.add(f"{'layer':<10} {'shapes':>6} {'covered (um2)':>14} {'share':>7}  openings")
    area = (outline[2] - outline[0]) * (outline[3] - outline[1])
    layers = sorted({shape[0] for shape in abstract["obstructions"]} | set(ROUTING_LAYERS),
                    key=lambda name: (name not in ROUTING_LAYERS, name))
    for layer in layers:
        boxes = [shape[1:] for shape in abstract["obstructions"] if shape[0] == layer]
        covered, openings = coverage(boxes, outline)
        if not openings:
            text = "none, the whole outline is obstructed"
        else:
            largest = sorted(openings, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]), reverse=True)[:3]
            text = f"{len(openings)}, largest " + "; ".join(
                "(" + ", ".join(f"{microns(value, units):.2f}" for value in box) + ")" for box in largest)
        share = covered / area
        report.add(f"{layer:<10} {len(boxes):>6} {covered / units ** 2:>14.1f} {share:>7.1%}  {text}")
        report.row(section="lef_obstruction", item=layer, view=round(share, 6), reference=1.0,
                   verdict="whole" if not openings else f"{len(openings)} openings")

    # Every pin against the layout
    mismatches = []
    offset = (die[0], die[1])
    for name, pin in sorted(layout["ports"].items()):
        port = abstract["ports"].get(name)
        if port is None:
            mismatches.append(f"{name}: in the DEF, not in the LEF")
            continue
        def_place = port_place(pin, die)
        lef_place = places[name]
        if def_place[1] != lef_place[1]:
            mismatches.append(f"{name}: layer {lef_place[1]} in the LEF, {def_place[1]} in the DEF")
        if def_place[0] != lef_place[0]:
            mismatches.append(f"{name}: side {lef_place[0]} in the LEF, {def_place[0]} in the DEF")
        if port["direction"] != pin["direction"] or port["use"] != pin["use"]:
            mismatches.append(f"{name}: {port['direction']} {port['use']} in the LEF, "
                              f"{pin['direction']} {pin['use']} in the DEF")
        lef_shapes = sorted((shape[0], shape[1] + offset[0], shape[2] + offset[1], shape[3] + offset[0],
                             shape[4] + offset[1]) for shape in port["shapes"])
        if def_place[1] == lef_place[1] and lef_shapes != sorted(pin["shapes"]):
            mismatches.append(f"{name}: the LEF shapes differ from the DEF's in position or size")
    for name in sorted(set(abstract["ports"]) - set(layout["ports"])):
        mismatches.append(f"{name}: in the LEF, not in the DEF")
    report.add("")
    report.add(f"DEF pins {len(layout['ports'])}, LEF pins {len(abstract['ports'])}, mismatches {len(mismatches)}")
    for text in mismatches:
        report.fail(f"LEF pin {text}")
    report.row(section="lef_pins", item="mismatches", view=len(mismatches), reference=0,
               verdict="fail" if mismatches else "ok")


# LIBERTY
def liberty_facts(path):
    text = path.read_text(errors="replace")
    cell = re.search(rf'\bcell\s*\(\s*"?{TOP}"?\s*\)', text)
    if not cell:
        raise ValueError(f"no cell {TOP} in {path}")
    pins = re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)', text[cell.end():])
    insertion = {}
    for clock in ("clk_core", "clk_mac"):
        block = re.search(rf'\bpin\s*\(\s*"?{clock}"?\s*\)(.*?)(?=\bpin\s*\()', text[cell.end():], re.S)
        for side in ("min", "max"):
            arc = block and re.search(rf"timing_type\s*:\s*{side}_clock_tree_path\s*;.*?cell_rise\s*\(\w+\)\s*\{{\s*"
                                      r'values\s*\(\s*"\s*([-\d.eE+]+)', block[1], re.S)
            if not arc:
                raise ValueError(f"no {side}_clock_tree_path of {clock} in {path}")
            insertion[(clock, side)] = float(arc[1])
    return pins, insertion


# BOUNDARY TIMING
def read_timing(records):
    paths, facts = {}, {"reference": {}, "mean": {}}
    for record in records:
        if record[0] == "interface":
            facts.setdefault("ports", {})[record[1]] = int(record[2])
        elif record[0] == "path":
            interface, check, group = record[1:4]
            slack, start_arrival, target_delay = (float(value) for value in record[4:7])
            paths.setdefault((interface, check), []).append({
                "group": group, "slack": slack, "start_arrival": start_arrival, "target_delay": target_delay,
                "start": record[7], "end": record[8]})
        elif record[0] == "mean_arrival":
            facts["mean"][record[1]] = (float(record[2]), int(record[3]))
        elif record[0] == "reference":
            facts["reference"][record[1]] = {"pin": record[2], "early": float(record[3]), "late": float(record[4])}
        elif record[0] == "annotation":
            facts["unannotated"] = (int(record[1]), int(record[2]))
    return paths, facts


def worst(paths):
    return min(paths, key=lambda path: path["slack"])


def path_offset(interface, model, routed):
    # The same offset as seen in the two paths: the start arrival of an input, the required clock
    # delay of an output.
    if interface.endswith("_input"):
        return routed["start_arrival"] - model["start_arrival"]
    return routed["target_delay"] - model["target_delay"]


def corrected(interface, check, model, offset):
    sign = 1 if (check == "setup") == interface.endswith("_output") else -1
    return model["slack"] + sign * offset


def compare_corner(corner, model_records, routed_records, report):
    model_paths, model_facts = read_timing(model_records)
    routed_paths, routed_facts = read_timing(routed_records)
    report.add("")
    report.add(f"{corner} corner: Liberty {TOP}_{corner}.lib in a wrapper against 6_final.v with 6_final_{corner}.spef")
    unannotated = routed_facts.get("unannotated")
    if unannotated is None:
        report.fail(f"{corner}: the routed session's parasitic annotation can't be read")
    elif unannotated[1]:
        report.fail(f"{corner}: {unannotated[1]} drivers with loads in the routed block have no parasitics")
    else:
        report.add(f"Parasitics: every driver with a load annotated ({unannotated[0]} unloaded outputs left out)")
    references = routed_facts["reference"]
    for clock in CLOCKS:
        if clock in references:
            report.add(f"{clock} reference pin {references[clock]['pin']}, arrival "
                       f"{references[clock]['early']:.3f} early, {references[clock]['late']:.3f} late")
        else:
            report.fail(f"{corner}: no arrival at the reference pin of {clock} in the routed session")
    report.add(f"{'interface':<16} {'check':<5} {'Liberty':>8} {'routed':>8} {'raw diff':>9} {'ref offset':>10} "
               f"{'model err':>9}  verdict")
    details = []
    for interface, label, clock in INTERFACES:
        model_ports = model_facts.get("ports", {}).get(interface)
        routed_ports = routed_facts.get("ports", {}).get(interface)
        if model_ports is None or routed_ports is None or model_ports != routed_ports:
            report.fail(f"{corner} {label}: port counts unreadable or unequal ({model_ports}, {routed_ports})")
            continue
        if not model_ports:
            report.add(f"{label:<16} none")
            continue
        for check in ("setup", "hold"):
            model_list = model_paths.get((interface, check))
            routed_list = routed_paths.get((interface, check))
            if not model_list or not routed_list:
                report.fail(f"{corner} {label} {check}: no constrained path "
                            f"({'Liberty' if not model_list else 'routed'} session)")
                continue
            if clock not in references:
                continue
            # Setup launches and captures at the late arrival of the reference pin, hold at the early one.
            offset = references[clock]["late" if check == "setup" else "early"]
            model, routed = worst(model_list), worst(routed_list)
            raw = model["slack"] - routed["slack"]
            error = corrected(interface, check, model, offset) - routed["slack"]
            direction = "equal" if abs(error) < 0.0005 else "optimistic" if error > 0 else "pessimistic"
            verdict = "ok" if abs(error) <= TOLERANCE_NS else "FAIL"
            report.add(f"{label:<16} {check:<5} {model['slack']:>8.3f} {routed['slack']:>8.3f} {raw:>+9.3f} "
                       f"{offset:>10.3f} {error:>+9.3f}  {verdict} ({direction})")
            if verdict != "ok":
                report.fail(f"{corner} {label} {check}: the Liberty is {abs(error) * 1000:.0f} ps {direction} "
                            f"against the routed block, beyond {TOLERANCE_NS * 1000:.0f} ps")
            report.row(section="timing", corner=corner, item=label, check=check, view=model["slack"],
                       reference=routed["slack"], raw_difference=round(raw, 4), offset=round(offset, 4),
                       difference=round(error, 4), tolerance=TOLERANCE_NS, direction=direction, verdict=verdict,
                       view_path=f"{model['start']} -> {model['end']}",
                       reference_path=f"{routed['start']} -> {routed['end']}")
            groups = {path["group"] for path in model_list} | {path["group"] for path in routed_list}
            for group in sorted(groups):
                model_group = [path for path in model_list if path["group"] == group]
                routed_group = [path for path in routed_list if path["group"] == group]
                if not model_group or not routed_group:
                    details.append(f"{label:<16} {check:<5} {group:<10} only in the "
                                   f"{'routed' if routed_group else 'Liberty'} session")
                    continue
                model_path, routed_path = model_group[0], routed_group[0]
                seen = path_offset(interface, model_path, routed_path)
                # A path delay group ignores clock latency, so only its own paths show the offset.
                applied = offset if group == clock else seen
                error = corrected(interface, check, model_path, applied) - routed_path["slack"]
                judged = model_path is model and routed_path is routed
                note = "" if judged or abs(error) <= TOLERANCE_NS else ", not the worst path, so not judged"
                details.append(f"{label:<16} {check:<5} {group:<10} {model_path['slack']:>8.3f} "
                               f"{routed_path['slack']:>8.3f} {seen:>11.3f} {error:>+9.3f}  "
                               f"{routed_path['end']}{note}")
    report.add("")
    report.add(f"{'by path group':<16} {'check':<5} {'group':<10} {'Liberty':>8} {'routed':>8} {'path offset':>11} "
               f"{'model err':>9}  routed endpoint")
    for line in details:
        report.add(line)
    return routed_facts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff", help="folder of the hand-off views")
    parser.add_argument("--flow", default="build/flow", help="folder of the routed block")
    parser.add_argument("--kit", default="build/kit", help="folder of the run-time macro view lists")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"), help="platform folder")
    parser.add_argument("--lef", help="abstract to check instead of the hand-off's")
    parser.add_argument("--work", default="build/views", help="folder for logs, reports and the wrapper")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--threads", type=int, default=2, help="threads of each session")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    arguments = parser.parse_args()
    if not arguments.platform:
        print("read_views: FAIL give --platform or set PLATFORM_DIR")
        return 1
    os.chdir(ROOT)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    report = Report()
    started = time.monotonic()

    files = view_files(arguments)
    report.add(f"{TOP} hand-off views read back: {arguments.handoff} against the routed block in {arguments.flow}")
    report.add(f"Abstract {files['abstract']}")
    report.add("")
    if not check_files(files, report):
        return finish(report, work, started)
    check_copies(files, report)
    check_layout_and_readme(files, Path(arguments.handoff), report)
    references = model_constraints(Path(arguments.handoff), work, report)

    try:
        order, declared = netlist_ports(files["netlist"])
        liberty = {corner: liberty_facts(files[f"liberty_{corner}"]) for corner in CORNERS}
    except ValueError as error:
        report.fail(str(error))
        return finish(report, work, started)
    bits = set()
    for _, width, name in declared:
        found = re.match(r"\[(\d+):(\d+)\]", width or "")
        bits |= {f"{name}[{index}]" for index in range(int(found[2]), int(found[1]) + 1)} if found else {name}
    for corner, (pins, _) in liberty.items():
        if set(pins) != bits:
            report.fail(f"{TOP}_{corner}.lib pins differ from the netlist ports: "
                        f"{sorted(set(pins) ^ bits)[:5]}")
    wrapper = work / f"{TOP}_wrapper.v"
    write_wrapper(wrapper, order, declared)

    results, timings = {}, []
    for name, records, error, seconds in sessions(arguments, files, wrapper, references):
        timings.append(f"{name} {seconds:.0f} s")
        if error:
            report.fail(error)
        else:
            results[name] = records

    report.add("")
    report.add("ABSTRACT")
    if "abstract" in results and "layout" in results:
        try:
            check_abstract(read_shapes(results["abstract"]), read_shapes(results["layout"]), report)
        except (ValueError, IndexError, KeyError, TypeError) as error:
            report.fail(f"unreadable abstract or layout record: {error!r}")
    else:
        report.fail("the abstract can't be compared, since a session failed")

    report.add("")
    report.add("BOUNDARY TIMING")
    report.add(f"Mode func, clocks propagated, slack in ns. The routed session reads {files['func_sdc']},")
    report.add("which counts the port budgets from the clock arrival at a reference register pin. The wrapper has no")
    report.add(f"such pin and reads copies in {work / 'sdc'} without it, which count from the clock port. The")
    report.add("reference offset is the propagated arrival at that pin in the routed session, late for setup and")
    report.add("early for hold. The raw difference is Liberty minus routed, and the model error is the same after")
    report.add("the offset is taken out. The path offset is the one the two paths show, for comparison.")
    report.add(f"The model error must stay within {TOLERANCE_NS * 1000:.0f} ps either way. Optimistic means the "
               f"Liberty shows more slack.")
    for corner in CORNERS:
        model, routed = results.get(f"model_{corner}"), results.get(f"routed_{corner}")
        if not model or not routed:
            report.fail(f"{corner}: no timing comparison, since a session failed")
            continue
        try:
            facts = compare_corner(corner, model, routed, report)
        except (ValueError, IndexError, KeyError, TypeError) as error:
            report.fail(f"{corner}: unreadable timing record: {error!r}")
            continue
        _, insertion = liberty[corner]
        report.add("")
        for clock in CLOCKS:
            if clock not in facts["mean"]:
                report.fail(f"{corner}: no mean clock arrival of {clock} in the routed session")
                continue
            mean, count = facts["mean"][clock]
            report.add(f"{clock}: Liberty clock tree path {insertion[(clock, 'min')]:.3f} to "
                       f"{insertion[(clock, 'max')]:.3f} ns; routed mean arrival {mean:.3f} ns over {count} registers")
    report.add("")
    report.add("Sessions: " + ", ".join(timings))
    return finish(report, work, started)


def finish(report, work, started):
    report.add(f"Run time {time.monotonic() - started:.0f} s")
    report.add("")
    if report.failures:
        report.add(f"read_views: FAIL, {len(report.failures)} failure{'' if len(report.failures) == 1 else 's'}")
    else:
        report.add("read_views: PASS")
    text = "\n".join(report.lines) + "\n"
    (work / "views_report.txt").write_text(text)
    columns = ["section", "corner", "item", "check", "view", "reference", "raw_difference", "offset", "difference",
               "tolerance", "direction", "verdict", "view_path", "reference_path"]
    with open(work / "views.csv", "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=columns)
        writer.writeheader()
        writer.writerows(report.rows)
    print(text, end="")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
