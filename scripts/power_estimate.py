#!/usr/bin/env python3
"""Saving of each clock-gate group at the sign-off workload, from the released layout's power."""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

ACTIVITY = re.compile(r"^ACTIVITY bnd_tb\.dut\.(\S+)\.u_probe (\w+) gates=(\d+) flops=(\d+) edges=(\d+) loads=(\d+)"
                      r" data_bits=(\d+) data_transitions=(\d+)$")
RATE = re.compile(r'^set "::so::activity\((u_config\..*)\.(D|CLK)\)" \{(\S+) (\S+)\}$')
PROBE_LINES = 17

# Groups whose hold multiplexer stays behind the gate in the new RTL. Their data changes on about four
# edges in ten, and the packet queue's module is shared with the status queue.
HOLD_KEPT = {
    ("u_lane0.u_ctx", "unused_margin"), ("u_lane0.u_ctx", "active_margin"), ("u_lane0.u_ctx", "window"),
    ("u_lane1.u_ctx", "unused_margin"), ("u_lane1.u_ctx", "active_margin"), ("u_lane1.u_ctx", "window"),
    ("u_packet_fifo", "entries"), ("u_status_fifo", "entries"),
}
MAC_UNITS = {"u_packet_fifo"}
MAC_PERIOD_NS = 16.0


def fail(message):
    print(f"power_estimate: {message}", file=sys.stderr)
    sys.exit(1)


def read_groups(path):
    if not path.is_file():
        fail(f"missing activity log {path}")
    groups = []
    passed = False
    for line in path.read_text().splitlines():
        if line.startswith("ACTIVITY"):
            match = ACTIVITY.match(line)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            unit, name, gates, flops, edges, loads, bits, transitions = match.groups()
            groups.append({"unit": unit, "group": name, "gates": int(gates), "flops": int(flops),
                           "edges": int(edges), "loads": int(loads), "bits": int(bits),
                           "transitions": int(transitions)})
        elif line.strip() == "BENCH PASS":
            passed = True
    if not passed:
        fail(f"{path} has no BENCH PASS")
    if len(groups) != PROBE_LINES:
        fail(f"{path} has {len(groups)} groups, {PROBE_LINES} expected")
    for group in groups:
        if group["edges"] == 0:
            fail(f"{group['unit']} {group['group']} saw no clock edge")
    return groups


def data_energy(signoff):
    """Energy of one transition at a scan flop's D pin, from the gated configuration flops."""
    tcl = signoff / "activity" / "activity.tcl"
    table = signoff / "power" / "instances.tsv"
    for path in (tcl, table):
        if not path.is_file():
            fail(f"missing {path}")
    rates = {}
    with tcl.open() as handle:
        for line in handle:
            if not line.startswith('set "::so::activity(u_config'):
                continue
            match = RATE.match(line.strip())
            if match:
                rates.setdefault(match.group(1).replace("\\", ""), {})[match.group(2)] = float(match.group(3))
    internal = 0.0
    clock_cycles = 0.0
    data_rate = 0.0
    flops = 0
    with table.open() as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {table}: {line.strip()}")
            rate = rates.get(fields[0])
            if not fields[1].startswith("sg13g2_sdfrbpq") or not rate or "D" not in rate or "CLK" not in rate:
                continue
            # Gated flops only: their clock pin toggles on under 1% of the edges.
            if rate["CLK"] > 0.01 * 2.0e8:
                continue
            internal += float(fields[2])
            clock_cycles += rate["CLK"] / 2.0
            data_rate += rate["D"]
            flops += 1
    if flops < 1000 or data_rate == 0.0:
        fail(f"too few gated configuration flops with activity ({flops})")
    return internal, clock_cycles, data_rate, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--activity", type=Path, required=True, help="log of the enable probe on the released RTL")
    parser.add_argument("--power", type=Path, required=True, help="JSON of scripts/power_report.py, released layout")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off folder of the released layout")
    parser.add_argument("--period", type=float, required=True, help="clk_core period in ns")
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration with the power goal")
    parser.add_argument("--label", required=True)
    parser.add_argument("--rst", type=Path)
    parser.add_argument("--json", type=Path)
    args = parser.parse_args()

    groups = read_groups(args.activity)
    if not args.config.is_file():
        fail(f"missing {args.config}")
    goals = [goal["max"] for goal in tomllib.loads(args.config.read_text()).get("goal", [])
             if goal.get("figure") == "power_mw" and "max" in goal]
    if len(goals) != 1:
        fail(f"{args.config} has {len(goals)} goals on power_mw, one expected")
    args.goal_mw = float(goals[0])
    if not args.power.is_file():
        fail(f"missing {args.power}")
    power = json.loads(args.power.read_text())
    classes = power["classes"]
    units = power["units"]
    released = power["power_mw"]

    # PER-FLOP AND PER-GATE FIGURES
    internal, clock_cycles, data_rate, flops = data_energy(args.signoff)
    # A gated flop's clock pin costs what a free context flop's does for each edge it sees.
    context = units.get("u_lane0.u_ctx")
    if not context or context["free"] == 0:
        fail(f"no free context flops in {args.power}")
    clock_energy = context["free_mw"] * 1e-3 / context["free"] * args.period * 1e-9
    energy = (internal - clock_cycles * clock_energy) / data_rate
    gate_uw = 1e3 * classes["clock_gates"]["mw"] / classes["clock_gates"]["cells"]
    clocks = power["clocks"]
    tree_per_sink = {}
    for clock in ("clk_core", "clk_mac"):
        sinks = clocks[clock]["sinks_above"]
        if sinks <= 0:
            fail(f"no sinks above the gates on {clock}")
        tree_per_sink[clock] = 1e3 * classes[f"tree_{clock}_above"]["mw"] / sinks

    rows = []
    for group in groups:
        unit = group["unit"]
        if unit not in units or units[unit]["free"] == 0:
            fail(f"unit {unit} has no free flops in {args.power}")
        clock = "clk_mac" if unit in MAC_UNITS else "clk_core"
        period = MAC_PERIOD_NS if clock == "clk_mac" else args.period
        flop_uw = 1e3 * units[unit]["free_mw"] / units[unit]["free"]
        load_share = group["loads"] / (group["edges"] * group["gates"])
        data_share = group["transitions"] / (group["edges"] * group["bits"])
        data_uw = data_share * energy / (period * 1e-9) * 1e6
        kept = (unit, group["group"]) in HOLD_KEPT
        after_kept = load_share * flop_uw
        after_removed = load_share * flop_uw + (1.0 - load_share) * data_uw
        after = after_kept if kept else after_removed
        flop_saving = group["flops"] * (flop_uw - after)
        tree_saving = tree_per_sink[clock] * (group["flops"] * (1.0 - load_share) - group["gates"])
        gate_cost = group["gates"] * gate_uw * args.period / period
        rows.append({
            "unit": unit, "group": group["group"], "clock": clock, "gates": group["gates"], "flops": group["flops"],
            "load_share": load_share, "data_share": data_share, "flop_uw": flop_uw, "data_uw": data_uw,
            "hold_kept": kept, "after_kept_uw": after_kept, "after_removed_uw": after_removed,
            "flop_saving_mw": flop_saving / 1e3, "tree_saving_mw": tree_saving / 1e3, "gate_cost_mw": gate_cost / 1e3,
            "saving_mw": (flop_saving + tree_saving - gate_cost) / 1e3,
            "saving_other_choice_mw": (group["flops"] * (flop_uw - (after_removed if kept else after_kept))
                                       + tree_saving - gate_cost) / 1e3,
        })

    total = sum(row["saving_mw"] for row in rows)
    estimate = released - total
    result = {
        "label": args.label, "released_mw": released, "goal_mw": args.goal_mw, "saving_mw": total,
        "estimate_mw": estimate, "data_energy_pj": energy * 1e12, "gate_uw": gate_uw,
        "tree_per_sink_uw": tree_per_sink, "groups": rows,
        "flop_saving_mw": sum(row["flop_saving_mw"] for row in rows),
        "tree_saving_mw": sum(row["tree_saving_mw"] for row in rows),
        "gate_cost_mw": sum(row["gate_cost_mw"] for row in rows),
    }

    # REPORT
    head = ["Unit", "Group", "Gates", "Flops", "Loads", "Data", "Flop uW", "Hold", "Flops mW", "Tree mW",
            "Gates mW", "Saving mW", "Other choice mW"]
    body = []
    for row in rows:
        body.append([row["unit"], row["group"], str(row["gates"]), str(row["flops"]), f"{row['load_share']:.4f}",
                     f"{row['data_share']:.3f}", f"{row['flop_uw']:.2f}", "kept" if row["hold_kept"] else "removed",
                     f"{row['flop_saving_mw']:.3f}", f"{row['tree_saving_mw']:.3f}", f"{row['gate_cost_mw']:.3f}",
                     f"{row['saving_mw']:.3f}", f"{row['saving_other_choice_mw']:.3f}"])
    body.append(["Total", "", str(sum(r["gates"] for r in rows)), str(sum(r["flops"] for r in rows)), "", "", "",
                 "", f"{result['flop_saving_mw']:.3f}", f"{result['tree_saving_mw']:.3f}",
                 f"{result['gate_cost_mw']:.3f}", f"{total:.3f}", ""])
    widths = [max(len(head[i]), *(len(line[i]) for line in body)) for i in range(len(head))]
    print(f"{args.label}: released {released:.2f} mW, saving {total:.2f} mW, estimate {estimate:.2f} mW, "
          f"goal {args.goal_mw:.2f} mW")
    print(f"D-pin energy {energy * 1e12:.4f} pJ a transition ({flops} gated flops), gate {gate_uw:.2f} uW, tree "
          + ", ".join(f"{clock} {value:.2f} uW a sink" for clock, value in tree_per_sink.items()))
    for line in [head] + body:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)))
    verdict = estimate <= args.goal_mw
    print(f"estimate {'within' if verdict else 'above'} the goal by {abs(args.goal_mw - estimate):.2f} mW")
    if args.rst:
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(head, widths)), rule]
        lines += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
        lines.append(rule)
        args.rst.write_text("\n".join(lines) + "\n")
    if args.json:
        args.json.write_text(json.dumps(result, indent=2) + "\n")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
