#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION_SCRIPT = ROOT / "scripts" / "gate_slack.tcl"
CORNERS = ("slow", "fast")
CLOCKS = ("clk_core", "clk_mac")
SIDES = ("slow_setup", "fast_setup", "slow_hold", "fast_hold")
HEADS = ("setup slow", "setup fast", "hold slow", "hold fast")
WORST_GATES = 10
GATE_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+sg13g2_slgcp_\w+\s", re.MULTILINE)

# Spare cells of the spare stage carry this prefix. Their gates are tied off and have no clock.
SPARE_PREFIX = "spare_"

# Every line of a session log must be one of these. A SPEF of another layout only warns, so any
# other line fails the run.
KNOWN_LOG_LINE = re.compile(r"^(\[INFO ODB-\d+\] .*|\[WARNING STA-1010\] No common period was found between "
                            r"clocks clk_core and clk_mac\.|)$")


class Failure(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is no number")


def group_of(gate):
    return re.sub(r"\[\d+\]", "[*]", gate)


# INPUTS
def check_inputs(args):
    files = [args.def_file, args.spef_slow, args.spef_fast, ROOT / args.func_sdc, SESSION_SCRIPT,
             args.platform / "lef" / "sg13g2_tech.lef", args.platform / "lef" / "sg13g2_stdcell.lef",
             args.platform / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
             args.platform / "lib" / "sg13g2_stdcell_fast_1p32V_m40C.lib"]
    listings = [args.kit / "sram_lef.txt"] + [args.kit / f"sram_lib_{corner}.txt" for corner in CORNERS]
    missing = [str(path) for path in files + listings if not Path(path).is_file()]
    for listing in listings:
        if listing.is_file():
            missing += [line for line in listing.read_text().split() if not Path(line).is_file()]
    if missing:
        raise Failure("missing input: " + ", ".join(missing))


# The DEF escapes the brackets of bus indices, the timer does not.
def netlist_gates(def_file):
    text = def_file.read_text(errors="replace")
    components = text[text.find("\nCOMPONENTS "):text.find("\nEND COMPONENTS")]
    gates = {name.replace("\\", "") for name in GATE_COMPONENT.findall(components)}
    spares = {name for name in gates if name.startswith(SPARE_PREFIX)}
    if not gates - spares:
        raise Failure(f"{def_file}: no sg13g2_slgcp component")
    return gates - spares, spares


# SESSIONS
# Each corner is timed in a session of its own, because with both views loaded the fast one takes
# the slow delays.
def run_session(args, corner):
    result = args.out / f"{corner}_records.tsv"
    result.unlink(missing_ok=True)
    env = dict(os.environ, PLATFORM_DIR=str(args.platform), KIT_DIR=str(args.kit), GATE_SLACK_CORNER=corner,
               GATE_SLACK_DEF=str(args.def_file), GATE_SLACK_SPEF=str(getattr(args, f"spef_{corner}")),
               GATE_SLACK_SDC=str(args.func_sdc), GATE_SLACK_RESULT=str(result),
               GATE_SLACK_REPORTS=str(args.out / "paths"), GATE_SLACK_SPARE_PREFIX=SPARE_PREFIX)
    command = [args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SESSION_SCRIPT)]
    start = time.monotonic()
    with open(args.out / f"{corner}.log", "w") as handle:
        try:
            status = subprocess.run(command, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = f"a time-out after {args.timeout:.0f} s"
        except OSError as error:
            status = f"no start ({error})"
    return corner, status, time.monotonic() - start


def check_log(corner, status, log):
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    if status != 0:
        tail = "".join(f"\n    {line}" for line in lines[-12:])
        raise Failure(f"{corner}: the session ended with {status}, see {log}{tail}")
    unknown = [line for line in lines if not KNOWN_LOG_LINE.match(line)]
    if unknown:
        raise Failure(f"{corner}: {len(unknown)} unparsed lines in {log}, the first: {unknown[0]}")


def read_records(corner, path):
    if not path.is_file():
        raise Failure(f"{corner}: no result file {path}")
    fields_of = {"session": 1, "spare": 1, "gate": 10, "check": 3, "done": 1}
    gates, spares, checks, done = {}, set(), set(), None
    lines = path.read_text().splitlines()
    for number_of_line, line in enumerate(lines, 1):
        kind, *values = line.split("\t")
        where = f"{path}:{number_of_line}"
        if fields_of.get(kind) != len(values) or done is not None:
            raise Failure(f"{where}: unparsed line '{line}'")
        if kind == "session" and values != [corner]:
            raise Failure(f"{where}: session of {values[0]}, expected {corner}")
        elif kind == "gate":
            name, _, clock, fanout, setup, start, path_kind, hold, hold_start, _ = values
            if name in gates:
                raise Failure(f"{where}: {name} twice")
            gates[name] = {"clock": clock, "fanout": int(fanout), "start": start, "kind": path_kind,
                           "hold_start": hold_start, "setup": None if setup == "-" else number(setup, where),
                           "hold": None if hold == "-" else number(hold, where)}
        elif kind == "spare":
            spares.add(values[0])
        elif kind == "check":
            checks.add(values[0])
        elif kind == "done":
            done = int(values[0])
    if done is None:
        raise Failure(f"{path}: the session stopped before its last record")
    if done != len(lines):
        raise Failure(f"{path}: {len(lines)} records read, the session wrote {done}")
    if checks != {"max", "min"}:
        raise Failure(f"{path}: the expanded report was not checked on both sides")
    return gates, spares


# FIGURES
# A gate missing from a session, or one without a timed enable, stops the report before any figure.
def check_gates(sessions, expected, left_out, spares):
    problems = [f"{corner}: {len(names)} spare gates left out, the netlist has {len(spares)}"
                for corner, names in left_out.items() if names != spares]
    for corner, gates in sessions.items():
        if set(gates) != expected:
            problems.append(f"{corner}: {len(gates)} gates timed, the netlist has {len(expected)}"
                            f" ({len(expected - set(gates))} missing, {len(set(gates) - expected)} unknown)")
        for name, gate in sorted(gates.items()):
            problems += [f"{corner}: no {side} check of {name}/GATE against its CLK"
                         for side in ("setup", "hold") if gate[side] is None]
            if gate["clock"] not in CLOCKS:
                problems.append(f"{corner}: {name} clocked by '{gate['clock']}'")
    if problems:
        raise Failure("\n".join(problems))


def summarize(sessions):
    rows = [{"gate": name, "clock": gate["clock"], "fanout": gate["fanout"], "start": gate["start"],
             **{side: sessions[side.split("_")[0]][name][side.split("_")[1]] for side in SIDES}}
            for name, gate in sorted(sessions["slow"].items())]
    figures = {"corners": {}, "groups": {}}
    for corner, gates in sessions.items():
        figures["corners"][corner] = {"gates": len(gates), "setup": min(gate["setup"] for gate in gates.values()),
                                      "hold": min(gate["hold"] for gate in gates.values())}
    for row in rows:
        group = figures["groups"].setdefault(group_of(row["gate"]), {"gates": 0, "fanout": 0, "clocks": []})
        group["gates"] += 1
        group["fanout"] += row["fanout"]
        group["clocks"] = sorted(set(group["clocks"]) | {row["clock"]})
        for side in SIDES:
            group[side] = min(group.get(side, row[side]), row[side])
    figures["worst"] = sorted(rows, key=lambda row: min(row[side] for side in SIDES))[:WORST_GATES]
    return figures


# REPORT
def report(args, figures, other):
    lines = [f"CLOCK GATE ENABLE SLACK, run {args.label}", "", f"layout {args.def_file}",
             f"constraints {args.func_sdc}, func mode, worst slack in ns at GATE against the gate's CLK",
             f"{figures['spare_gates']} spare gates ({SPARE_PREFIX}*) left out, tied off and unclocked"]
    if other:
        lines.append(f"compared with run {other['label']} ({other['def']})")
    lines += ["", f"{'corner':24}{'gates':>7}{'setup':>10}{'hold':>10}"]
    for corner, entry in figures["corners"].items():
        for label, figure in [(corner, entry)] + ([(f"  {other['label']}", other["corners"][corner])] if other else []):
            lines.append(f"{label:24}{figure['gates']:7}{figure['setup']:10.4f}{figure['hold']:10.4f}")

    lines += ["", "GROUPS", "", f"{'group':64}{'gates':>6}{'flops':>6} {'clock':9}" + "".join(f"{h:>11}" for h in HEADS)]
    for name, group in sorted(figures["groups"].items()):
        lines.append(f"{name:64}{group['gates']:6}{group['fanout']:6} {','.join(group['clocks']):9}"
                     + "".join(f"{group[side]:11.4f}" for side in SIDES))
        if other and name in other["groups"]:
            before = other["groups"][name]
            lines.append(f"{'  ' + other['label']:64}{before['gates']:6}{'':16}"
                         + "".join(f"{before[side]:11.4f}" for side in SIDES))
    if other:
        fresh = sorted(set(figures["groups"]) - set(other["groups"]))
        lines.append(f"groups new since {other['label']}: {', '.join(fresh) if fresh else 'none'}")

    lines += ["", f"THE {WORST_GATES} WORST GATES (by the least of their four slacks)", "",
              f"{'gate':64}" + "".join(f"{h:>11}" for h in HEADS) + "  setup start at slow"]
    for row in figures["worst"]:
        lines.append(f"{row['gate']:64}" + "".join(f"{row[side]:11.4f}" for side in SIDES) + f"  {row['start']}")
    return lines


def rst_table(figures, label, other):
    rows = [["Group", "Gates", "Setup slow", "Setup fast", "Hold slow", "Hold fast"]]
    rows += [[f"``{name}``", str(group["gates"])] + [f"{group[side]:.3f}" for side in SIDES]
             for name, group in sorted(figures["groups"].items())]
    for run, corners in [(label, figures["corners"])] + ([(other["label"], other["corners"])] if other else []):
        rows.append([f"All gates, {run}", str(corners["slow"]["gates"])]
                    + [f"{corners[side.split('_')[0]][side.split('_')[1]]:.3f}" for side in SIDES])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    text = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join([rule, text[0], rule] + text[1:] + [rule]) + "\n"


def load_other(path):
    try:
        other = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise Failure(f"no figures of the compared run in {path} ({error})")
    missing = [key for key in ("label", "def", "corners", "groups") if key not in other]
    if missing:
        raise Failure(f"{path}: no {', '.join(missing)}")
    return other


def main():
    parser = argparse.ArgumentParser(description="Setup and hold slack at the enable of every clock gate.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--spef-slow", type=Path, required=True)
    parser.add_argument("--spef-fast", type=Path, required=True)
    parser.add_argument("--func-sdc", type=Path, required=True, help="from the repository root")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--kit", type=Path, required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--label", help="name of the run in the report, by default the folder's name")
    parser.add_argument("--compare", type=Path, help="folder of an earlier run, whose figures are set beside")
    parser.add_argument("--rst", type=Path, help="file for a reStructuredText table of the summary")
    parser.add_argument("--min-slack", type=float, default=0.0, help="ns that every slack must reach")
    parser.add_argument("--threads", type=int, default=2, choices=(1, 2))
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for one session")
    args = parser.parse_args()
    for name in ("def_file", "spef_slow", "spef_fast", "platform", "kit", "out"):
        setattr(args, name, getattr(args, name).resolve())
    args.label = args.label or args.out.name
    (args.out / "paths").mkdir(parents=True, exist_ok=True)
    for stale in ["gate_slack.txt", "figures.json"] + [f"{corner}.tsv" for corner in CORNERS]:
        (args.out / stale).unlink(missing_ok=True)

    try:
        check_inputs(args)
        other = load_other(args.compare / "figures.json") if args.compare else None
        expected, spares = netlist_gates(args.def_file)
        with ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
            runs = list(pool.map(lambda corner: run_session(args, corner), CORNERS))
        sessions, left_out, failures = {}, {}, []
        for corner, status, seconds in runs:
            print(f"gate_slack: {corner} session {seconds:.0f} s")
            try:
                check_log(corner, status, args.out / f"{corner}.log")
                sessions[corner], left_out[corner] = read_records(corner, args.out / f"{corner}_records.tsv")
            except Failure as failure:
                failures.append(str(failure))
        if failures:
            raise Failure("\n".join(failures))
        check_gates(sessions, expected, left_out, spares)
        figures = summarize(sessions)
        figures["spare_gates"] = len(spares)
        lines = report(args, figures, other)
    except Failure as failure:
        for line in str(failure).splitlines():
            print(line if line.startswith("    ") else f"gate_slack: FAIL {line}")
        return 1

    for corner, gates in sessions.items():
        table = ["gate\tgroup\tclock\tfanout\tsetup_ns\tsetup_start\tsetup_path\thold_ns\thold_start"]
        table += ["\t".join([name, group_of(name), gate["clock"], str(gate["fanout"]), f"{gate['setup']:.4f}",
                             gate["start"], gate["kind"], f"{gate['hold']:.4f}", gate["hold_start"]])
                  for name, gate in sorted(gates.items())]
        (args.out / f"{corner}.tsv").write_text("\n".join(table) + "\n")
    figures["label"] = args.label
    figures["def"] = str(args.def_file)
    (args.out / "figures.json").write_text(json.dumps(figures, indent=1) + "\n")
    (args.out / "gate_slack.txt").write_text("\n".join(lines) + "\n")
    if args.rst:
        args.rst.write_text(rst_table(figures, args.label, other))
    print("\n".join(lines))

    short = sorted((gate[side], corner, side, name) for corner, gates in sessions.items()
                   for name, gate in gates.items() for side in ("setup", "hold") if gate[side] < args.min_slack)
    for slack, corner, side, name in short[:20]:
        print(f"gate_slack: FAIL {corner} {side} slack {slack:.4f} ns at {name}")
    if short:
        print(f"gate_slack: FAIL {len(short)} slacks below {args.min_slack:.3f} ns")
        return 1
    print(f"gate_slack: PASS run {args.label}, {len(expected)} gates, {len(spares)} spare gates ({SPARE_PREFIX}*) "
          f"left out, report {args.out / 'gate_slack.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
