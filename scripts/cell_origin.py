#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = ["1_floorplan", "3_place", "4_cts", "5_route", "5_2_eco", "5_3_spares", "6_final"]
STAGE_NAMES = {"3_place": "placement", "4_cts": "clock tree", "5_route": "routing", "5_2_eco": "routed repair",
               "5_3_spares": "spare cells", "6_final": "fill and final"}
# The spare stage names its spare cells and their ties with this prefix, and adds nothing else.
SPARE_PREFIX = "spare_"
BUFFER_MASTER = re.compile(r"sg13g2_(buf|inv|dlygate)")
DELAY_MASTER = re.compile(r"sg13g2_dlygate")
TIE_MASTER = re.compile(r"sg13g2_tie(hi|lo)")
FILL_MASTER = re.compile(r"sg13g2_(fill|decap)")
CLOCK_GATE_MASTER = re.compile(r"sg13g2_(s?lgcp)")
FIRST_STAGE = re.compile(r"(u_\w*sync\w*|u_reset_\w+)\.stage1_q")
REPAIR_NAME = re.compile(r"(rebuffer|fanout|load_slew|max_cap|split|gain)\d+$")


def fail(text):
    print(f"cell_origin: FAIL {text}")
    sys.exit(1)


# LEF
def read_lef(paths):
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, pin = words[1], None
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif macro and pin and words[:1] == ["DIRECTION"]:
                directions[macro][pin] = words[1]
    return sizes, directions


# DEF
def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        fail(f"no {name} section")
    return found[1]


def read_components(path):
    text = Path(path).read_text(errors="replace")
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if found:
            components[found[1].replace("\\", "")] = found[2]
    return components, text


def read_nets(text):
    nets = {}
    for entry in section(text, "NETS").split(";"):
        found = re.match(r"\s*-\s+(\S+)", entry)
        if found:
            nets[found[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in
                                                 re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
    return nets


# CONNECTIVITY
class Netlist:
    def __init__(self, components, nets, directions):
        self.master = components
        self.driver = {}
        self.sinks = defaultdict(list)
        self.input_net = defaultdict(dict)
        self.output_net = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    continue
                direction = directions.get(components.get(inst, ""), {}).get(pin)
                if direction is None:
                    fail(f"no direction for {inst}/{pin} ({components.get(inst)})")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                    self.output_net[inst] = net
                else:
                    self.sinks[net].append((inst, pin))
                    self.input_net[inst][pin] = net
            ports = [pin for inst, pin in pins if inst == "PIN"]
            if net not in self.driver and ports:
                self.driver[net] = ("PIN", ports[0])
            for port in ports:
                if self.driver.get(net) != ("PIN", port):
                    self.sinks[net].append(("PIN", port))

    def is_buffer(self, inst, added):
        return inst in added and BUFFER_MASTER.match(self.master.get(inst, ""))

    def root(self, inst, added):
        # Walks back through added buffers and inverters to the signal's own driver.
        seen = set()
        while self.is_buffer(inst, added) and inst not in seen:
            seen.add(inst)
            nets = list(self.input_net[inst].values())
            if len(nets) != 1 or nets[0] not in self.driver:
                return ("?", "?")
            inst, pin = self.driver[nets[0]]
            if inst == "PIN":
                return ("PIN", pin)
        return (inst, self.output_pin(inst))

    def output_pin(self, inst):
        net = self.output_net.get(inst)
        return self.driver[net][1] if net else "?"

    def leaves(self, inst, added):
        # The pins that an added buffer tree finally drives.
        found, stack, seen = [], [inst], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            net = self.output_net.get(current)
            for sink, pin in self.sinks.get(net, []):
                if sink != "PIN" and self.is_buffer(sink, added):
                    stack.append(sink)
                else:
                    found.append((sink, pin))
        return found


# CLASSES
def sink_class(netlist, sink, pin, macro):
    if sink == "PIN":
        return "port " + pin.split("[")[0]
    master = netlist.master.get(sink, "")
    if master == macro:
        return "SRAM input"
    if pin == "SCD":
        return "scan link"
    if pin == "SCE":
        return "scan_en"
    if pin == "RESET_B":
        return "reset pin"
    if FIRST_STAGE.match(sink) and pin == "D":
        return "crossing"
    if CLOCK_GATE_MASTER.match(master):
        return "clock gate enable"
    return "functional"


def root_class(netlist, root):
    inst, pin = root
    if inst == "PIN":
        name = pin.split("[")[0]
        if name == "scan_en":
            return "scan_en"
        if name.startswith("rst_"):
            return "resets"
        if name.startswith("demod_"):
            return "demodulator bus"
        return "port " + name
    if inst.startswith("u_reset_"):
        return "resets"
    if inst.startswith("u_config."):
        return "configuration broadcast"
    if TIE_MASTER.match(netlist.master.get(inst, "")):
        return "constants"
    return "functional"


def clock_root(netlist, inst):
    seen = set()
    while inst not in seen:
        seen.add(inst)
        nets = netlist.input_net.get(inst, {})
        net = nets.get("CLK") or nets.get("A") or (list(nets.values())[0] if nets else None)
        if net is None or net not in netlist.driver:
            return "?"
        inst, pin = netlist.driver[net]
        if inst == "PIN":
            return pin
    return "?"


def classify(name, master, netlist, added, macro):
    if name.startswith(SPARE_PREFIX):
        return "spare cells", "tie" if TIE_MASTER.match(master) else master.replace("sg13g2_", "")
    if TIE_MASTER.match(master):
        kinds = Counter(sink_class(netlist, sink, pin, macro) for sink, pin in netlist.leaves(name, added))
        return "tie cells", kinds.most_common(1)[0][0] if kinds else "unloaded"
    if master.startswith("sg13g2_antenna"):
        return "antenna diodes", ""
    if name.startswith("clkbuf_") or name.endswith("_delay"):
        return "clock tree", clock_root(netlist, name)
    if name.startswith("scan_lockup"):
        return "scan", "lock-up latch" if "tie" not in name else "lock-up latch tie"
    if name.startswith("scan_out"):
        return "scan", "scan_out gate" if "gate" in name else "scan_out buffer"
    if re.match(r"(input|output|port_buffer|pin_buffer)\d+$", name):
        kind = "port buffers"
        return kind, "delay cell" if DELAY_MASTER.match(master) else "buffer"
    if re.match(r"hold\d+$", name) or DELAY_MASTER.match(master):
        kinds = Counter(sink_class(netlist, sink, pin, macro) for sink, pin in netlist.leaves(name, added))
        which = kinds.most_common(1)[0][0] if kinds else "unloaded"
        mode = "shift" if which == "scan link" else "func"
        return "hold buffers and delay cells", f"{mode}: {which}"
    if REPAIR_NAME.match(name) or BUFFER_MASTER.match(master):
        kind = root_class(netlist, netlist.root(name, added))
        if kind == "functional":
            # The reset of each clock passes a scan bypass multiplexer with no name of its own.
            sinks = Counter(sink_class(netlist, sink, pin, macro) for sink, pin in netlist.leaves(name, added))
            if sinks and sinks.most_common(1)[0][0] == "reset pin":
                kind = "resets"
        return "setup and fanout repair", kind
    return "other", master


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="folder of the stage DEFs")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, or a file listing them")
    parser.add_argument("--macro", required=True, help="the SRAM master")
    parser.add_argument("--out", required=True, help="CSV of every added instance and the summary table")
    arguments = parser.parse_args()

    lefs = []
    for path in arguments.lef:
        if not Path(path).exists():
            fail(f"{path} is missing")
        lefs += Path(path).read_text().split() if path.endswith(".txt") else [path]
    sizes, directions = read_lef(lefs)

    stages = {}
    for stage in STAGES:
        path = Path(arguments.flow, f"{stage}.def")
        if not path.exists():
            fail(f"{path} is missing")
        stages[stage], text = read_components(path)
    final = stages["6_final"]
    netlist = Netlist(final, read_nets(text), directions)

    synthesized = stages["1_floorplan"]
    added = {name for name, master in final.items() if name not in synthesized and not FILL_MASTER.match(master)}
    removed = [name for name in synthesized if name not in final]
    for name in list(final) + removed:
        master = final.get(name) or synthesized.get(name)
        if master not in sizes:
            fail(f"no LEF size for {master}")

    rows = []
    for name in sorted(added):
        master = final[name]
        stage = next(stage for stage in STAGES[1:] if name in stages[stage])
        if (stage == "5_3_spares") != name.startswith(SPARE_PREFIX):
            fail(f"{name} ({master}) first appears in {stage}.def, yet the spare cells ({SPARE_PREFIX}*) "
                 f"and only they come from 5_3_spares.def")
        kind, detail = classify(name, master, netlist, added, arguments.macro)
        rows.append({"instance": name, "master": master, "stage": STAGE_NAMES[stage], "class": kind,
                     "detail": detail, "area_um2": sizes[master]})

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "added_cells.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    counts, areas = Counter(), Counter()
    for row in rows:
        key = (row["class"], row["detail"], row["stage"])
        counts[key] += 1
        areas[key] += row["area_um2"]
    removed_stage = Counter()
    removed_area = Counter()
    for name in removed:
        stage = next((stage for stage in STAGES[1:] if name not in stages[stage]), "6_final")
        removed_stage[STAGE_NAMES[stage]] += 1
        removed_area[STAGE_NAMES[stage]] += sizes[synthesized[name]]

    cells = [name for name, master in final.items() if not FILL_MASTER.match(master) and master != arguments.macro]
    lines = [f"{'class':30} {'detail':34} {'stage':16} {'cells':>7} {'area um2':>10}"]
    for key in sorted(counts, key=lambda key: (key[0], -counts[key])):
        lines.append(f"{key[0]:30} {key[1]:34} {key[2]:16} {counts[key]:7d} {areas[key]:10.0f}")
    for stage, count in removed_stage.items():
        lines.append(f"{'synthesized cells removed':30} {'':34} {stage:16} {-count:7d} {-removed_area[stage]:10.0f}")
    classes = Counter()
    for key, count in counts.items():
        classes[key[0]] += count
    lines.append("")
    for kind, count in classes.most_common():
        lines.append(f"total {kind:40} {count:7d}")
    synthesized_cells = sum(1 for master in synthesized.values() if master != arguments.macro)
    lines.append(f"total {'synthesized (floorplan netlist)':40} {synthesized_cells:7d}")
    lines.append(f"total {'added':40} {len(added):7d}")
    lines.append(f"total {'removed':40} {-len(removed):7d}")
    lines.append(f"total {'routed cells, fill and macros left out':40} {len(cells):7d}")
    if synthesized_cells + len(added) - len(removed) != len(cells):
        fail("the counts do not add up")
    (out / "cell_origin.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
