#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LANE_ORIENT = {"u_lane0": "N", "u_lane1": "FS"}
ROUTING_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = ROUTING_LAYERS | {"TopMetal1"}
SCAN_CELL = "sg13g2_sdfrbpq_1"
FLOP_CELLS = {"sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_dfrbp_1", "sg13g2_dfrbp_2",
              "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2"}
SCAN_CHAINS = 6
CHAIN_BALANCE = 0.10
TOLERANCE = 0.005
CONTEXT_BITS = 12 * 83


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(f"check_floorplan: {'ok  ' if ok else 'FAIL'} {text}")
        self.failures += not ok

    def note(self, text):
        print(f"check_floorplan: note {text}")


# SETTINGS
def read_settings(folder):
    values = {}
    for path in sorted(Path(folder).glob("*.tcl")):
        text = path.read_text()
        for name, body in re.findall(r"^set\s+(\w+)\s+\{([^}]*)\}", text, re.M):
            values[name] = body.split()
        for name, value in re.findall(r"^set\s+(\w+)\s+([^{\s]\S*)", text, re.M):
            try:
                values[name] = float(value)
            except ValueError:
                values[name] = value
    return values


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


# DEF
def read_def(path):
    text = Path(path).read_text(errors="replace")
    design = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])}
    scale = design["units"]
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) / scale for value in die.groups()]
    design["rows"] = [(float(x) / scale, float(y) / scale, int(count) * float(step) / scale)
                      for x, y, count, step in re.findall(
                          r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                          text, re.M)]

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        return found[1] if found else ""

    design["components"] = []
    for entry in section("COMPONENTS").split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not found:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        design["components"].append({
            "name": found[1].replace("\\", ""), "master": found[2],
            "status": place[1] if place else "UNPLACED",
            "x": int(place[2]) / scale if place else None, "y": int(place[3]) / scale if place else None,
            "orient": place[4] if place else None})

    design["pins"] = []
    for entry in section("PINS").split(";"):
        found = re.match(r"\s*-\s+(\S+)", entry)
        if not found:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        box = None
        if place:
            rects = [[int(value) for value in rect] for rect in re.findall(
                r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
            if place[3] in ("E", "W", "FE", "FW"):
                rects = [[y0, x0, y1, x1] for x0, y0, x1, y1 in rects]
            x, y = int(place[1]), int(place[2])
            box = [(x + min(rect[0] for rect in rects)) / scale, (y + min(rect[1] for rect in rects)) / scale,
                   (x + max(rect[2] for rect in rects)) / scale, (y + max(rect[3] for rect in rects)) / scale]
        design["pins"].append({
            "name": found[1].replace("\\", ""), "layers": set(re.findall(r"\+\s+LAYER\s+(\S+)", entry)),
            "use": (re.search(r"\+\s+USE\s+(\S+)", entry) or [None, "SIGNAL"])[1], "box": box})

    design["special_layers"] = set(re.findall(r"(?:NEW|\+\s+ROUTED|\+\s+FIXED)\s+(\w+)\s+\d+", section("SPECIALNETS")))
    design["net_layers"] = set(re.findall(r"(?:NEW|\+\s+ROUTED)\s+(\w+)\s+\(", section("NETS")))
    design["vias"] = set(re.findall(r"^\s*-\s+(\S+)", section("VIAS"), re.M))
    design["via_layers"] = set(re.findall(r"\+\s+LAYERS\s+(\w+)\s+\w+\s+(\w+)", section("VIAS")))
    design["nets"] = {}
    for entry in section("NETS").split(";"):
        found = re.match(r"\s*-\s+(\S+)", entry)
        if found:
            design["nets"][found[1].replace("\\", "")] = [
                (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    design["text"] = text
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="folder of the flow's stage settings")
    parser.add_argument("--kit", required=True, help="folder of the run-time macro view lists")
    parser.add_argument("--platform", required=True, help="platform folder with the cell LEF")
    parser.add_argument("--outline", help="the floorplan's outline record; default beside the DEF")
    arguments = parser.parse_args()

    report = Report()
    for path in (arguments.def_file, arguments.settings):
        if not Path(path).exists():
            print(f"check_floorplan: FAIL {path} is missing")
            return 1
    settings = read_settings(arguments.settings)
    lefs = [Path(arguments.platform, "lef", "sg13g2_stdcell.lef")]
    lefs += Path(arguments.kit, "sram_lef.txt").read_text().split()
    sizes = read_sizes(lefs)
    design = read_def(arguments.def_file)

    # OUTLINE
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    core = (die_x0 + settings["core_margin_x"], die_y0 + settings["core_margin_y"],
            die_x1 - settings["core_margin_x"], die_y1 - settings["core_margin_y"])
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    ratio = core_width / core_height
    report.check(abs(settings["core_utilization"] - 0.53) < 1e-6,
                 f"starting utilization target {settings['core_utilization']:.2f}")
    report.check(abs(core_width - settings["core_width"]) < 0.005 and abs(core_height - settings["core_height"]) < 0.005,
                 f"core {core_width:.2f} x {core_height:.2f} um (frozen {settings['core_width']:.2f} x "
                 f"{settings['core_height']:.2f})")
    components = design["components"]
    unknown = sorted({one["master"] for one in components} - sizes.keys())
    report.check(not unknown, f"every master has a LEF size{': missing ' + ', '.join(unknown[:5]) if unknown else ''}")
    macros = [one for one in components if one["master"] == settings["macro_master"]]
    cells = [one for one in components if one["master"] != settings["macro_master"]]
    macro_area = sum(sizes[one["master"]][0] * sizes[one["master"]][1] for one in macros)
    cell_area = sum(sizes[one["master"]][0] * sizes[one["master"]][1] for one in cells if one["master"] in sizes)
    utilization = (cell_area + macro_area) / (core_width * core_height)
    outline = Path(arguments.outline) if arguments.outline else Path(arguments.def_file).parent / "outline.txt"
    if outline.exists():
        words = outline.read_text().split()
        start = float(dict(zip(words[::2], words[1::2]))["utilization"])
        report.check(abs(start - settings["core_utilization"]) <= settings["core_utilization_tolerance"] + 1e-9,
                     f"starting utilization that the netlist gives {100 * start:.2f}% "
                     f"(target {100 * settings['core_utilization']:.0f}% +- "
                     f"{100 * settings['core_utilization_tolerance']:.0f} point)")
    else:
        report.check(False, f"{outline} is missing, so the starting utilization is unknown")
    report.check(settings["core_utilization"] <= utilization <= settings["core_utilization"] + 0.10,
                 f"placed utilization {100 * utilization:.1f}% (cells {cell_area:.0f} + macros {macro_area:.0f} um2 "
                 f"over {core_width:.2f} x {core_height:.2f} um)")
    report.check(abs(ratio - settings["core_ratio"]) <= settings["core_ratio_tolerance"] * settings["core_ratio"],
                 f"ratio {ratio:.3f} (target {settings['core_ratio']:.2f} +- "
                 f"{100 * settings['core_ratio_tolerance']:.0f}%)")

    # MACROS
    report.check(len(macros) == settings["macro_count"], f"{len(macros)} {settings['macro_master']} macros")
    width, height = sizes.get(settings["macro_master"], (0.0, 0.0))
    rows = {}
    for macro in macros:
        lane = next((lane for lane in LANE_ORIENT if lane in macro["name"]), None)
        bank = re.search(r"u_bank(\d)", macro["name"])
        if lane is None or bank is None:
            report.check(False, f"{macro['name']} names no lane and bank")
            continue
        rows.setdefault(lane, {})[int(bank[1])] = macro
        report.check(macro["status"] in ("FIXED", "FIRM", "COVER"), f"{macro['name']} is fixed ({macro['status']})")
        report.check(macro["orient"] == LANE_ORIENT[lane],
                     f"{macro['name']} orientation {macro['orient']} (want {LANE_ORIENT[lane]})")
        if lane == "u_lane0":
            flush = abs(macro["y"] + height - core[3]) <= TOLERANCE
        else:
            flush = abs(macro["y"] - core[1]) <= TOLERANCE
        report.check(flush, f"{macro['name']} flush with the core's {'top' if lane == 'u_lane0' else 'bottom'} edge")
        report.check(core[0] - TOLERANCE <= macro["x"] and macro["x"] + width <= core[2] + TOLERANCE,
                     f"{macro['name']} inside the core")
    north, south = rows.get("u_lane0", {}), rows.get("u_lane1", {})
    if len(north) == 4 and len(south) == 4:
        report.check(all(abs(north[bank]["x"] - south[bank]["x"]) <= TOLERANCE for bank in range(4)),
                     "south row keeps the north row's x positions")
        order = [north[bank]["x"] for bank in range(4)]
        gaps = [order[bank + 1] - order[bank] - width for bank in range(3)]
        report.check(order == sorted(order) and min(gaps) >= -TOLERANCE, "banks 0 to 3 run west to east, apart")
        report.check(abs(gaps[1] - settings["pin_gap"]) <= 1.0, f"pin gap {gaps[1]:.2f} um between banks 1 and 2")
        gap = (order[1] + width, order[2])
    else:
        report.check(False, "four macros in each row")
        gap = (core[0], core[2])

    # KEEP-OUTS
    halo = settings["macro_halo"]
    inside = []
    for cell in cells:
        if cell["x"] is None or cell["master"] not in sizes:
            continue
        cell_width, cell_height = sizes[cell["master"]]
        for macro in macros:
            if (cell["x"] < macro["x"] + width + halo - TOLERANCE and macro["x"] - halo + TOLERANCE < cell["x"] + cell_width
                    and cell["y"] < macro["y"] + height + halo - TOLERANCE and macro["y"] - halo + TOLERANCE < cell["y"] + cell_height):
                inside.append(cell["name"])
                break
    report.check(not inside, f"no cell within {halo:g} um of a macro{': ' + ', '.join(inside[:3]) if inside else ''}")
    unplaced = [cell["name"] for cell in cells if cell["status"] == "UNPLACED"]
    report.check(not unplaced, f"every cell placed{': ' + ', '.join(unplaced[:3]) if unplaced else ''}")

    # PINS
    signal_pins = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    sides = {"west": [], "east": [], "north": [], "other": []}
    for pin in signal_pins:
        box = pin["box"]
        if box is None:
            sides["other"].append(pin)
        elif abs(box[0] - die_x0) <= TOLERANCE:
            sides["west"].append(pin)
        elif abs(box[2] - die_x1) <= TOLERANCE:
            sides["east"].append(pin)
        elif abs(box[3] - die_y1) <= TOLERANCE and gap[0] <= box[0] and box[2] <= gap[1]:
            sides["north"].append(pin)
        else:
            sides["other"].append(pin)
    names = {side: {pin["name"] for pin in pins} for side, pins in sides.items()}
    demod = {pin["name"] for pin in signal_pins if pin["name"].startswith("demod_")}
    erase = {pin["name"] for pin in signal_pins if pin["name"].startswith("erase_")}
    report.check(demod and names["west"] == demod, f"{len(demod)} demodulator pins on the west edge")
    report.check(erase and names["east"] == erase, f"{len(erase)} erasure pins on the east edge")
    report.check(len(names["north"]) == settings["north_pin_count"] and not names["other"],
                 f"{len(names['north'])} pins in the north gap (want {settings['north_pin_count']:.0f})"
                 f"{', misplaced: ' + ', '.join(sorted(names['other'])[:5]) if names['other'] else ''}")

    # BIT ORDER
    # Bit numbers rise southward on the west and east edges and eastward on the north edge, so bit 0 of
    # every bus sits at the edge's end nearest the die's north-west corner. A step is one bit to the next.
    buses = {}
    for side, pins in sides.items():
        for pin in pins:
            found = re.fullmatch(r"(\w+)\[(\d+)\]", pin["name"])
            if found:
                buses.setdefault(found[1], []).append((int(found[2]), side, pin["box"]))
    report.check(buses, f"{len(buses)} buses among the signal pins")
    for bus, bits in sorted(buses.items()):
        bits.sort()
        edges = {side for _, side, _ in bits}
        if len(edges) != 1 or edges & {"other"}:
            report.check(False, f"bus {bus} lies on one edge: {', '.join(sorted(edges))}")
            continue
        side = edges.pop()
        if side == "north":
            along = [(box[0] + box[2]) / 2 for _, _, box in bits]
        else:
            along = [-(box[1] + box[3]) / 2 for _, _, box in bits]
        backward = sum(1 for a, b in zip(along, along[1:]) if b <= a)
        report.check(backward == 0, f"bus {bus} in bit order on the {side} edge, bit {bits[0][0]} at the "
                     f"{'west' if side == 'north' else 'north'} end ({backward} of {len(bits) - 1} steps backward)")
    report.check(all(pin["layers"] == {settings["pin_layer_north"]} for pin in sides["north"]),
                 f"north pins on {settings['pin_layer_north']}")
    supply_pins = [pin for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")]
    report.check(supply_pins and all(pin["layers"] <= {"TopMetal1"} for pin in supply_pins),
                 f"{len(supply_pins)} supply pins, all on TopMetal1")

    # LAYERS
    low, high = settings["signal_layers"].split("-")
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    report.check(order.index(low) >= 0 and order.index(high) <= order.index("Metal5"),
                 f"signal layers {settings['signal_layers']} within Metal1 to Metal5")
    pin_layers = set().union(*(pin["layers"] for pin in signal_pins)) if signal_pins else set()
    report.check(pin_layers <= ROUTING_LAYERS and design["net_layers"] <= ROUTING_LAYERS,
                 f"signal pins and wires on {', '.join(sorted(pin_layers | design['net_layers']))}")
    report.check(design["special_layers"] <= SUPPLY_LAYERS,
                 f"supply wires on {', '.join(sorted(design['special_layers']))}")
    top_metal2 = len(re.findall(r"\bTopMetal2\b|\bTopVia2\b", design["text"]))
    report.check(top_metal2 == 0, f"no TopMetal2 shape ({top_metal2} found)")

    # SCAN
    flops = [cell for cell in cells if cell["master"] in FLOP_CELLS]
    plain = [cell["name"] for cell in flops if cell["master"] != SCAN_CELL]
    report.check(flops and not plain, f"{len(flops)} flops, every one a {SCAN_CELL}"
                 f"{': not ' + ', '.join(plain[:3]) if plain else ''}")
    chains = trace_chains(design, {cell["name"] for cell in flops})
    if chains is None:
        report.check(False, "scan chains are stitched")
    else:
        lengths = [len(chain) for chain in chains]
        report.check(len(chains) == SCAN_CHAINS, f"{len(chains)} scan chains (want {SCAN_CHAINS})")
        if lengths:
            report.check(max(lengths) <= (1 + CHAIN_BALANCE) * min(lengths),
                         f"chain lengths {min(lengths)} to {max(lengths)} within {100 * CHAIN_BALANCE:.0f}%")

    # LANE CONTEXT
    # The specification's context table gives 80 bits a channel; the plan allows 83, under 1,000 a lane.
    for lane in ("u_lane0", "u_lane1"):
        context = [cell for cell in flops if cell["name"].startswith(f"{lane}.u_ctx.")]
        report.check(0 < len(context) <= CONTEXT_BITS,
                     f"{len(context)} context flops in {lane} (at most {CONTEXT_BITS})")

    print(f"check_floorplan: {report.failures} failed")
    return 1 if report.failures else 0


def trace_chains(design, flops):
    """Chains from scan_in[k] through SCD pins; None while each SCD still reads its own flop."""
    masters = {one["name"]: one["master"] for one in design["components"]}
    driver, net_of = {}, {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[inst, pin] = net
            if inst == "PIN" and pin.startswith("scan_in"):
                driver[net] = ("PIN", pin)
            elif pin in ("Q", "X", "Y"):
                driver[net] = (inst, pin)

    def source(net):
        # Buffers, inverter pairs and lock-up latches pass the chain on.
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            inst, pin = driver[net]
            if inst != "PIN" and re.match(r"sg13g2_(buf|inv|dlygate|dllrq)", masters.get(inst, "")):
                net = net_of.get((inst, "A"), net_of.get((inst, "D")))
                continue
            return driver[net]
        return None

    before = {flop: source(net_of.get((flop, "SCD"))) for flop in flops}
    if all(start == (flop, "Q") for flop, start in before.items()):
        return None
    after = {start: flop for flop, start in before.items() if start}
    chains = []
    for start in sorted(start for start in after if start[0] == "PIN"):
        chain, current = [], start
        while current in after and len(chain) <= len(flops):
            chain.append(after[current])
            current = (after[current], "Q")
        chains.append(chain)
    return chains


if __name__ == "__main__":
    sys.exit(main())
