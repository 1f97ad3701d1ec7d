#!/usr/bin/env python3
import argparse
import collections
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_report  # noqa: E402


def depths(instances, reached):
    # Buffers between each register's clock pin and its port, counted above and below the gates.
    parents = {}
    for name, (cell, pins) in instances.items():
        if name not in reached:
            continue
        for key in ("X", "Y", "GCLK"):
            for net in pins.get(key, []):
                parents[net] = name
    result = collections.defaultdict(list)
    for name, (kind, clock, below) in reached.items():
        if kind != "flop":
            continue
        cell, pins = instances[name]
        net = next((net for pin in power_report.SEQUENTIAL_CLOCK_PINS for net in pins.get(pin, [])), None)
        above = under = 0
        while net in parents:
            driver = parents[net]
            kind_of_driver = reached[driver][0]
            if kind_of_driver in ("buffer", "sram_buffer"):
                if reached[driver][2]:
                    under += 1
                else:
                    above += 1
            cell_of_driver, driver_pins = instances[driver]
            net = next((net for key in ("A", "CLK") for net in driver_pins.get(key, [])), None)
        result[clock].append((above, under, below))
    return result


def main():
    parser = argparse.ArgumentParser(description="Clock tree structure of a routed netlist")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--json", type=Path)
    args = parser.parse_args()

    try:
        instances = power_report.read_netlist(power_report.existing(args.netlist))
        reached, stray = power_report.trace_clocks(instances, args.netlist)
    except power_report.Failure as failure:
        print(f"tree_structure: {failure}", file=sys.stderr)
        return 1
    if stray:
        print(f"tree_structure: {len(stray)} clock loads outside the tree, e.g. {stray[0]}", file=sys.stderr)
        return 1

    figures = {"label": args.label, "clocks": {}}
    levels = depths(instances, reached)
    print(f"Clock tree structure, {args.label} ({args.netlist})")
    for clock in power_report.CLOCK_PORTS:
        buffers = collections.Counter()
        for name, (kind, at, below) in reached.items():
            if at == clock and kind in ("buffer", "sram_buffer"):
                where = "bank feeds" if kind == "sram_buffer" else ("below gates" if below else "above gates")
                buffers[(where, instances[name][0].replace("sg13g2_", ""))] += 1
        gates = sum(1 for kind, at, below in reached.values() if kind == "gate" and at == clock)
        flops = [entry for entry in levels[clock]]
        if not flops:
            print(f"tree_structure: {clock} reaches no register", file=sys.stderr)
            return 1
        gated = [entry for entry in flops if entry[2]]
        free = [entry for entry in flops if not entry[2]]
        row = {
            "registers": len(flops), "gated_registers": len(gated), "gates": gates,
            "buffers": {f"{where} {cell}": count for (where, cell), count in sorted(buffers.items())},
            "buffers_above": sum(count for (where, _), count in buffers.items() if where == "above gates"),
            "buffers_below": sum(count for (where, _), count in buffers.items() if where == "below gates"),
            "bank_feeds": sum(count for (where, _), count in buffers.items() if where == "bank feeds"),
            "levels_free": [min(e[0] for e in free), max(e[0] for e in free)] if free else None,
            "levels_gated": [min(e[0] + e[1] for e in gated), max(e[0] + e[1] for e in gated)] if gated else None,
        }
        figures["clocks"][clock] = row
        print(f"{clock}: {row['registers']} registers, {row['gated_registers']} behind {gates} gates; "
              f"buffers {row['buffers_above']} above the gates, {row['buffers_below']} below, "
              f"{row['bank_feeds']} on bank feeds; levels {row['levels_free']} to a free register, "
              f"{row['levels_gated']} to a gated one (buffers, not counting the gate)")
        for key, count in row["buffers"].items():
            print(f"    {key:28s} {count}")
    if args.json:
        args.json.write_text(json.dumps(figures, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
