#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
BANK_NAME = re.compile(r"^u_lane(\d+)\.u_map\.u_bank(\d+)\.u_macro$")
WORD = re.compile(r"\(|\)|[^\s()]+")


class Failure(Exception):
    pass


# SCANDEF
def read_scandef(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    text = path.read_text()
    header = re.search(r"^\s*SCANCHAINS\s+(\d+)\s*;(.*?)^\s*END\s+SCANCHAINS", text, re.M | re.S)
    if not header:
        raise Failure(f"{path} has no SCANCHAINS section")
    declared, body = int(header[1]), header[2]

    chains = {}
    for statement in body.split(";"):
        words = WORD.findall(statement)
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Failure(f"unparsed scan chain statement in {path}: '{' '.join(words[:6])}'")
        name = words[1]
        chain = {"start": None, "stop": None, "flops": [], "pins": [], "floating": False}
        index = 2
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                raise Failure(f"unparsed word '{words[index]}' in chain {name} of {path}")
            keyword, index = words[index + 1], index + 2
            if keyword in ("START", "STOP"):
                end = index
                while end < len(words) and words[end] != "+":
                    end += 1
                if end == index:
                    raise Failure(f"chain {name} of {path} has an empty {keyword}")
                chain[keyword.lower()] = " ".join(words[index:end])
                index = end
            elif keyword in ("ORDERED", "FLOATING"):
                chain["floating"] |= keyword == "FLOATING"
                while index < len(words) and words[index] != "+":
                    instance, index = words[index], index + 1
                    pins = {}
                    while index < len(words) and words[index] == "(":
                        if index + 3 >= len(words) or words[index + 3] != ")":
                            raise Failure(f"unparsed scan pin of {instance} in chain {name} of {path}")
                        pins[words[index + 1]] = words[index + 2]
                        index += 4
                    if index < len(words) and words[index] == "BITS":
                        index += 2
                    chain["flops"].append(instance.replace("\\", ""))
                    chain["pins"].append((pins.get("IN"), pins.get("OUT")))
            elif keyword in ("COMMONSCANPINS", "PARTITION"):
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                raise Failure(f"unknown keyword {keyword} in chain {name} of {path}")
        if name in chains:
            raise Failure(f"chain {name} is given twice in {path}")
        if not (chain["start"] and chain["stop"] and chain["flops"]):
            raise Failure(f"chain {name} of {path} has no start, stop or flops")
        chains[name] = chain
    if len(chains) != declared:
        raise Failure(f"{path} declares {declared} chains and holds {len(chains)}")
    return chains


def compare_chains(old, new, names, order_may_differ):
    lines, failures, reordered = [], [], []
    lines.append(f"  chains: {len(old)} and {len(new)}")
    for name in sorted(set(old) ^ set(new)):
        failures.append(f"chain {name} is in {names[0] if name in old else names[1]} only")

    owner = {grade: {flop: chain for chain, data in chains.items() for flop in data["flops"]}
             for grade, chains in (("old", old), ("new", new))}
    for name in sorted(set(old) & set(new)):
        before, after = old[name], new[name]
        heading = f"  {name}: {before['start']} to {before['stop']}, {len(before['flops'])} flops"
        notes = []
        for end in ("start", "stop"):
            if before[end] != after[end]:
                failures.append(f"{name} {end}s at {before[end]} in {names[0]} and at {after[end]} in {names[1]}")
        if len(before["flops"]) != len(after["flops"]):
            failures.append(f"{name} has {len(before['flops'])} flops in {names[0]} "
                            f"and {len(after['flops'])} in {names[1]}")

        if before["floating"] or after["floating"]:
            order_same = sorted(before["flops"]) == sorted(after["flops"])
        else:
            order_same = before["flops"] == after["flops"]
        if order_same:
            notes.append("same order")
        else:
            first = next((index for index, (a, b) in enumerate(zip(before["flops"], after["flops"])) if a != b),
                         min(len(before["flops"]), len(after["flops"])))
            moved = sum(a != b for a, b in zip(before["flops"], after["flops"]))
            members = set(before["flops"]) == set(after["flops"])
            elsewhere = sum(owner["new"].get(flop) not in (name, None) for flop in before["flops"])
            missing = sum(flop not in owner["new"] for flop in before["flops"])
            position = first + 1
            shown = [flops[first] if first < len(flops) else "(end)" for flops in (before["flops"], after["flops"])]
            notes.append(f"order differs from position {position} ({shown[0]} against {shown[1]}), "
                         f"{moved} of {min(len(before['flops']), len(after['flops']))} positions differ")
            notes.append("same flops in another order" if members else
                         f"{elsewhere} flops moved to another chain, {missing} gone")
            reordered.append(name)
            if not order_may_differ:
                failures.append(f"{name} order differs from position {position}, {moved} positions differ"
                                f"{', same flops in another order' if members else ''}")
        pins_changed = sum(a != b for a, b in zip(before["pins"], after["pins"]))
        if order_same and pins_changed:
            failures.append(f"{name} scan pins differ on {pins_changed} flops")
        lines.append(heading)
        lines += [f"    {note}" for note in notes]
    return lines, failures, reordered


# DEF COMPONENTS
def read_banks(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    scale = die = declared = None
    statements, buffer, inside = [], "", False
    with path.open() as stream:
        for line in stream:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("COMPONENTS "):
                    declared, inside = int(line.split()[1]), True
                continue
            if line.startswith("END COMPONENTS"):
                break
            buffer += line
            if ";" in line:
                statements.append(buffer)
                buffer = ""
        else:
            raise Failure(f"{path} has no complete COMPONENTS section")
    if scale is None or die is None:
        raise Failure(f"{path} has no UNITS or DIEAREA before its components")
    if buffer.strip():
        raise Failure(f"unterminated component in {path}: '{buffer.strip()[:60]}'")
    if len(statements) != declared:
        raise Failure(f"{path} declares {declared} components and holds {len(statements)}")

    banks = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Failure(f"unparsed component in {path}: '{statement.strip()[:60]}'")
        if words[2] != MACRO:
            continue
        name = words[1].replace("\\", "")
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not place:
            raise Failure(f"macro {name} of {path} is not placed")
        bank = BANK_NAME.match(name)
        if not bank:
            raise Failure(f"macro {name} of {path} does not name its lane and bank")
        banks[name] = {"lane": int(bank[1]), "bank": int(bank[2]), "status": place[1],
                       "x": int(place[2]) / scale, "y": int(place[3]) / scale, "orient": place[4]}
    if not banks:
        raise Failure(f"{path} has no {MACRO}")
    return banks, [value / scale for value in die]


def describe_lanes(banks):
    lanes = {}
    for data in banks.values():
        lanes.setdefault(data["lane"], []).append(data)
    text = []
    for lane, members in sorted(lanes.items()):
        members.sort(key=lambda data: data["x"])
        rows = sorted({(data["y"], data["orient"]) for data in members})
        where = ", ".join(f"y {y:.2f} {orient}" for y, orient in rows)
        order = ", ".join(str(data["bank"]) for data in members)
        columns = ", ".join(f"{data['x']:.2f}" for data in members)
        text.append(f"lane {lane}: banks {order} from west to east at x {columns} um, {where}")
    return text


def compare_banks(old, new, names):
    lines, failures = [], []
    (old_banks, old_die), (new_banks, new_die) = old, new
    if old_die != new_die:
        failures.append(f"die areas differ: {old_die} and {new_die}")
    lines.append(f"  macros: {len(old_banks)} and {len(new_banks)}")
    for name in sorted(set(old_banks) ^ set(new_banks)):
        failures.append(f"macro {name} is in {names[0] if name in old_banks else names[1]} only")
    lines.append(f"  {'lane':>4} {'bank':>4}  {'instance':32} {names[0] + ' (um)':>30}  {names[1] + ' (um)':>30}")
    for name in sorted(set(old_banks) & set(new_banks), key=lambda name: (old_banks[name]["lane"],
                                                                           old_banks[name]["bank"])):
        before, after = old_banks[name], new_banks[name]
        cells = [f"({data['x']:.3f}, {data['y']:.3f}) {data['orient']} {data['status']}" for data in (before, after)]
        same = cells[0] == cells[1]
        lines.append(f"  {before['lane']:>4} {before['bank']:>4}  {name:32} {cells[0]:>30}  {cells[1]:>30}"
                     f"  {'same' if same else 'DIFFERENT'}")
        if not same:
            failures.append(f"macro {name} is at {cells[0]} in {names[0]} and at {cells[1]} in {names[1]}")
    old_lanes, new_lanes = describe_lanes(old_banks), describe_lanes(new_banks)
    if old_lanes != new_lanes:
        failures.append("the bank-to-lane arrangement differs")
    lines += [f"  {names[0]} {line}" for line in old_lanes]
    if old_lanes != new_lanes:
        lines += [f"  {names[1]} {line}" for line in new_lanes]
    return lines, failures, old_lanes


def main():
    parser = argparse.ArgumentParser(description="Compare the scan chains and SRAM banks of two grades")
    parser.add_argument("--old", nargs=2, required=True, metavar=("SCANDEF", "DEF"))
    parser.add_argument("--new", nargs=2, required=True, metavar=("SCANDEF", "DEF"))
    parser.add_argument("--old-name", required=True)
    parser.add_argument("--new-name", required=True)
    # Each grade's chains are stitched by placement, so their order may differ; it is then reported
    # but does not fail, since each grade's SCANDEF goes with it.
    parser.add_argument("--order-may-differ", action="store_true")
    arguments = parser.parse_args()
    names = (arguments.old_name, arguments.new_name)

    try:
        old_chains, new_chains = read_scandef(arguments.old[0]), read_scandef(arguments.new[0])
        old_banks, new_banks = read_banks(arguments.old[1]), read_banks(arguments.new[1])
    except Failure as failure:
        print(f"compare_grades: FAIL {failure}")
        return 1

    print(f"Scan chains, {names[0]} ({arguments.old[0]}) against {names[1]} ({arguments.new[0]})")
    chain_lines, chain_failures, reordered = compare_chains(old_chains, new_chains, names,
                                                            arguments.order_may_differ)
    print("\n".join(chain_lines))
    print()
    print(f"SRAM banks ({MACRO}), {names[0]} ({arguments.old[1]}) against {names[1]} ({arguments.new[1]})")
    bank_lines, bank_failures, lanes = compare_banks(old_banks, new_banks, names)
    print("\n".join(bank_lines))

    print()
    print("Summary")
    lengths = ", ".join(f"{name} {len(data['flops'])}" for name, data in sorted(old_chains.items()))
    total = sum(len(data["flops"]) for data in old_chains.values())
    print(f"  {names[0]}: {len(old_chains)} chains of {total} flops ({lengths})")
    lengths = ", ".join(f"{name} {len(data['flops'])}" for name, data in sorted(new_chains.items()))
    total = sum(len(data["flops"]) for data in new_chains.values())
    print(f"  {names[1]}: {len(new_chains)} chains of {total} flops ({lengths})")
    common = sorted(set(old_chains) & set(new_chains))
    same_shape = [name for name in common
                  if not any(re.match(rf"{re.escape(name)} (starts|stops|has) ", line) for line in chain_failures)]
    same_order = [name for name in common if name not in reordered
                  and not any(line.startswith(f"{name} ") for line in chain_failures)]
    print(f"  chains with the same ports and length: {', '.join(same_shape) or 'none'}")
    print(f"  chains with the same flops in the same order: {', '.join(same_order) or 'none'}")
    placement = (f"{len(bank_failures)} differences" if bank_failures else
                 "every one at the same position and orientation")
    print(f"  {len(old_banks[0])} and {len(new_banks[0])} SRAM macros, {placement}")
    for line in lanes:
        print(f"  {line}")

    failures = chain_failures + bank_failures
    for line in failures:
        print(f"compare_grades: FAIL {line}")
    if failures:
        return 1
    compared = "ports, lengths" if arguments.order_may_differ else "ports, lengths, order"
    print(f"compare_grades: PASS scan chains ({compared}) and SRAM banks of {names[0]} and {names[1]} are the same")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"compare_grades: FAIL crashed: {type(error).__name__}: {str(error)[:160]}")
        raise
