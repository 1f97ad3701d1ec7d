#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import statistics
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION_SCRIPT = ROOT / "scripts" / "clock_report.tcl"
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CLOCKS = ("clk_core", "clk_mac")
MAX_JOBS = 4

# The spare stage's flops carry this prefix. Their clock pins are tied off, so they are left out of
# the sinks and only counted, and a clock that reaches one fails the run.
SPARE_PREFIX = "spare_"

# Fields after the record name, for every record the session writes.
RECORD_FIELDS = {
    "session": 2,
    "clock": 6,
    "sink": 9,
    "tree": 5,
    "unannotated": 1,
    "annotation": 2,
    "done": 2,
}


class Failure(Exception):
    pass


def value_of(text, what):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{what}: '{text}' is no number")
    if not math.isfinite(value):
        raise Failure(f"{what}: {text}")
    return value


def count_of(text, what):
    if not text.isdigit():
        raise Failure(f"{what}: '{text}' is no count")
    return int(text)


# INPUTS
def check_inputs(args):
    missing = []
    files = [args.def_file, args.spef_slow, args.spef_fast, SESSION_SCRIPT]
    files += [args.sdc_dir / getattr(args, f"{mode}_sdc").name for mode in MODES]
    files += [args.kit / "sram_lef.txt"] + [args.kit / f"sram_lib_{corner}.txt" for corner in CORNERS]
    files += [args.platform / "lef" / "sg13g2_tech.lef", args.platform / "lef" / "sg13g2_stdcell.lef"]
    for path in files:
        if not Path(path).is_file():
            missing.append(str(path))
    for listing in [args.kit / "sram_lef.txt"] + [args.kit / f"sram_lib_{corner}.txt" for corner in CORNERS]:
        if listing.is_file():
            missing += [line for line in listing.read_text().split() if not Path(line).is_file()]
    if missing:
        raise Failure("missing input: " + ", ".join(missing))


def stamps(args):
    found = {}
    for path in (args.def_file, args.spef_slow, args.spef_fast):
        found[str(path)] = (path.stat().st_size, path.stat().st_mtime_ns) if path.is_file() else None
    return found


# The SDC files source their neighbours by a path from the repository, so each copy sources the
# copies beside it instead, which lets --sdc-dir point anywhere.
def copy_constraints(sdc_dir, folder):
    folder.mkdir(parents=True, exist_ok=True)
    names = {path.name for path in sdc_dir.glob("*.sdc")}
    for path in sorted(sdc_dir.glob("*.sdc")):
        lines = []
        for line in path.read_text().splitlines():
            match = re.match(r"^(\s*source\s+)(\S+)\s*$", line)
            if match:
                target = match.group(2)
                if Path(target).name in names and not Path(target).is_absolute():
                    line = match.group(1) + str(folder / Path(target).name)
                elif not Path(target).is_file():
                    raise Failure(f"{path}: sourced file {target} is missing")
            lines.append(line)
        (folder / path.name).write_text("\n".join(lines) + "\n")


# SESSIONS
def run_session(args, mode, corner):
    spef = args.spef_slow if corner == "slow" else args.spef_fast
    result = args.out / f"{mode}_{corner}.tsv"
    log = args.out / f"{mode}_{corner}.log"
    result.unlink(missing_ok=True)
    env = dict(os.environ,
               PLATFORM_DIR=str(args.platform), KIT_DIR=str(args.kit),
               CLOCK_DEF=str(args.def_file), CLOCK_SPEF=str(spef),
               CLOCK_SDC=str(args.out / "sdc" / getattr(args, f"{mode}_sdc").name),
               CLOCK_MODE=mode, CLOCK_CORNER=corner, CLOCK_RESULT=str(result))
    command = [args.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", str(SESSION_SCRIPT)]
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        except OSError as error:
            status = f"not started ({error})"
    return mode, corner, status, time.monotonic() - start


def check_log(mode, corner, status, log):
    text = log.read_text(errors="replace") if log.is_file() else ""
    problems = [line for line in text.splitlines()
                if re.match(r"^\s*(\[ERROR|\[WARNING|Error:|Warning:)", line)]
    if status != 0:
        tail = "".join(f"\n    {line}" for line in text.splitlines()[-12:])
        raise Failure(f"{mode}/{corner}: openroad ended with {status}, see {log}{tail}")
    if problems:
        raise Failure(f"{mode}/{corner}: {len(problems)} errors or warnings in {log}, the first: {problems[0]}")


def read_records(mode, corner, path):
    if not path.is_file():
        raise Failure(f"{mode}/{corner}: no result file {path}")
    session = {"clocks": {}, "sinks": [], "spares": [], "tree": [], "unannotated": [], "annotation": None,
               "done": None}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind, values = fields[0], fields[1:]
        if RECORD_FIELDS.get(kind) != len(values) or session["done"] is not None:
            raise Failure(f"{path}:{line_number}: unparsed line '{line}'")
        where = f"{path}:{line_number}"
        if kind == "session":
            if values != [mode, corner]:
                raise Failure(f"{where}: session of {'/'.join(values)}, expected {mode}/{corner}")
        elif kind == "clock":
            name, period, port, early, late, slew = values
            if early == "---":
                raise Failure(f"{where}: no arrival at the port of {name}")
            session["clocks"][name] = {
                "period": value_of(period, where), "port": port,
                "arrival": (value_of(early, where) + value_of(late, where)) / 2, "slew": value_of(slew, where)}
        elif kind == "sink":
            sink_kind, pin, cell, clocks, early, late, transition, slew, gated = values
            clocks = [clock for clock in clocks.split(",") if clock]
            if sink_kind not in ("flop", "latch", "sram") or gated not in ("0", "1"):
                raise Failure(f"{where}: unparsed line '{line}'")
            if pin.startswith(SPARE_PREFIX):
                if clocks:
                    raise Failure(f"{where}: {pin} of a spare flop is reached by {','.join(clocks)}")
                session["spares"].append(pin)
                continue
            if len(clocks) != 1:
                raise Failure(f"{where}: {pin} is reached by {len(clocks)} clocks ({','.join(clocks)}), expected one")
            if early == "---" or late == "---" or transition not in ("r", "f"):
                raise Failure(f"{where}: no rising-edge arrival of {clocks[0]} at {pin}")
            session["sinks"].append({
                "kind": sink_kind, "pin": pin, "cell": cell, "clock": clocks[0],
                "arrival": (value_of(early, where) + value_of(late, where)) / 2, "inverted": transition == "f",
                "slew": value_of(slew, where), "gated": gated == "1"})
        elif kind == "tree":
            pin, role, direction, clocks, slew = values
            clocks = [clock for clock in clocks.split(",") if clock]
            session["tree"].append({"pin": pin, "role": role, "direction": direction, "clocks": clocks,
                                    "slew": value_of(slew, where)})
        elif kind == "unannotated":
            session["unannotated"].append(values[0])
        elif kind == "annotation":
            session["annotation"] = [count_of(value, where) for value in values]
        elif kind == "done":
            session["done"] = [count_of(value, where) for value in values]
    if session["done"] is None:
        raise Failure(f"{path}: the session stopped before its last record")
    if session["done"] != [len(session["sinks"]) + len(session["spares"]), len(session["tree"])]:
        raise Failure(f"{path}: {len(session['sinks'])} sinks, {len(session['spares'])} spares and "
                      f"{len(session['tree'])} tree pins read, the session counted {session['done']}")
    if session["unannotated"]:
        raise Failure(f"{mode}/{corner}: {len(session['unannotated'])} clock nets lack parasitics in the SPEF, "
                      f"for example the one driven by {session['unannotated'][0]}")
    return session


# FIGURES
def summarize(mode, corner, session):
    rows = {}
    tree_pins = {tree["pin"] for tree in session["tree"]}
    for clock in CLOCKS:
        if clock not in session["clocks"]:
            raise Failure(f"{mode}/{corner}: the constraints define no clock {clock}")
        registers = [sink for sink in session["sinks"] if sink["clock"] == clock and sink["kind"] != "sram"]
        srams = [sink for sink in session["sinks"] if sink["clock"] == clock and sink["kind"] == "sram"]
        if not registers:
            raise Failure(f"{mode}/{corner}: {clock} reaches no register clock pin")
        outside = [sink["pin"] for sink in registers + srams if sink["pin"] not in tree_pins]
        if outside:
            raise Failure(f"{mode}/{corner}: {len(outside)} clock pins of {clock} lie on no clock net, "
                          f"for example {outside[0]}")
        tree = [pin for pin in session["tree"] if clock in pin["clocks"]]
        port = session["clocks"][clock]
        worst_tree = max(tree + [{"pin": port["port"], "slew": port["slew"]}], key=lambda pin: pin["slew"])
        worst_register = max(registers, key=lambda sink: sink["slew"])
        earliest = min(registers, key=lambda sink: sink["arrival"])
        latest = max(registers, key=lambda sink: sink["arrival"])
        mean = statistics.fmean(sink["arrival"] for sink in registers)
        rows[clock] = {
            "period": port["period"],
            "port_arrival": port["arrival"],
            "registers": len(registers),
            "flops": sum(sink["kind"] == "flop" for sink in registers),
            "latches": sum(sink["kind"] == "latch" for sink in registers),
            "gated": sum(sink["gated"] for sink in registers),
            "inverted": sum(sink["inverted"] for sink in registers),
            "clock_gates": sum(pin["role"] == "gate" and pin["direction"] == "output" for pin in tree),
            "tree_pins": len(tree),
            "min": (earliest["arrival"], earliest["pin"]),
            "mean": mean,
            "max": (latest["arrival"], latest["pin"]),
            "skew": latest["arrival"] - earliest["arrival"],
            "tree_slew": (worst_tree["slew"], worst_tree["pin"]),
            "register_slew": (worst_register["slew"], worst_register["pin"]),
            "srams": {sink["pin"]: (sink["arrival"], mean - sink["arrival"]) for sink in srams},
        }
    unclocked = [pin["pin"] for pin in session["tree"] if not pin["clocks"]]
    if unclocked:
        raise Failure(f"{mode}/{corner}: {len(unclocked)} pins on clock nets carry no clock, "
                      f"for example {unclocked[0]}")
    return rows


# REPORTS
def write_csv(path, figures):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mode", "corner", "clock", "quantity", "pin", "value"])
        for (mode, corner), clocks in figures.items():
            for clock, row in clocks.items():
                def put(quantity, value, pin=""):
                    text = f"{value:.4f}" if isinstance(value, float) else str(value)
                    writer.writerow([mode, corner, clock, quantity, pin, text])
                for quantity in ("period", "port_arrival", "registers", "flops", "latches", "gated",
                                 "inverted", "clock_gates", "tree_pins"):
                    put(quantity, row[quantity])
                put("insertion_min", *row["min"])
                put("insertion_mean", row["mean"])
                put("insertion_max", *row["max"])
                put("skew", row["skew"])
                put("worst_tree_slew", *row["tree_slew"])
                put("worst_register_slew", *row["register_slew"])
                for pin, (arrival, lead) in sorted(row["srams"].items()):
                    put("sram_arrival", arrival, pin)
                    put("sram_lead", lead, pin)


def table(figures, spares):
    lines = ["CLOCK TREES (ns, arrival midway between early and late)", ""]
    lines.append(f"{'mode':<6}{'corner':<7}{'clock':<9}{'period':>7}{'regs':>7}{'latch':>6}{'gated':>7}"
                 f"{'gates':>6}{'min':>7}{'mean':>7}{'max':>7}{'skew':>7}{'slew':>7}{'regslew':>8}  worst slew pin")
    for (mode, corner), clocks in figures.items():
        for clock, row in clocks.items():
            lines.append(f"{mode:<6}{corner:<7}{clock:<9}{row['period']:>7.3f}{row['registers']:>7}"
                         f"{row['latches']:>6}{row['gated']:>7}{row['clock_gates']:>6}"
                         f"{row['min'][0]:>7.3f}{row['mean']:>7.3f}{row['max'][0]:>7.3f}{row['skew']:>7.3f}"
                         f"{row['tree_slew'][0]:>7.3f}{row['register_slew'][0]:>8.3f}  {row['tree_slew'][1]}")
    counts = ", ".join(f"{count} in {mode}/{corner}" for (mode, corner), count in spares.items())
    lines.append(f"spare flops ({SPARE_PREFIX}*) left out, clock pins tied off: {counts}")

    lines += ["", "EARLIEST AND LATEST REGISTERS", ""]
    for (mode, corner), clocks in figures.items():
        for clock, row in clocks.items():
            lines.append(f"{mode:<6}{corner:<7}{clock:<9} min {row['min'][1]}")
            lines.append(f"{'':<22} max {row['max'][1]}")
            lines.append(f"{'':<22} worst register slew {row['register_slew'][1]}")

    lines += ["", "SRAM CLOCK LEAD ON THE REGISTER MEAN (ns, positive when the SRAM is clocked earlier)", ""]
    sessions = list(figures)
    lines.append(f"{'pin':<40}{'clock':<9}" + "".join(f"{mode + '/' + corner:>12}" for mode, corner in sessions))
    pins = sorted({(pin, clock) for clocks in figures.values() for clock, row in clocks.items()
                   for pin in row["srams"]})
    for pin, clock in pins:
        cells = []
        for session in sessions:
            srams = figures[session][clock]["srams"]
            cells.append(f"{srams[pin][1]:>12.3f}" if pin in srams else f"{'-':>12}")
        lines.append(f"{pin:<40}{clock:<9}" + "".join(cells))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Clock tree figures of the routed block at every mode and corner.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--spef-slow", type=Path, required=True)
    parser.add_argument("--spef-fast", type=Path, required=True)
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--kit", type=Path, required=True)
    parser.add_argument("--sdc-dir", type=Path, default=ROOT / "constraints")
    parser.add_argument("--func-sdc", type=Path, default=Path("bnd_func.sdc"), help="named in --sdc-dir")
    parser.add_argument("--shift-sdc", type=Path, default=Path("bnd_shift.sdc"), help="named in --sdc-dir")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds for one session")
    args = parser.parse_args()
    for name in ("def_file", "spef_slow", "spef_fast", "platform", "kit", "sdc_dir", "out"):
        setattr(args, name, getattr(args, name).resolve())

    args.out.mkdir(parents=True, exist_ok=True)
    for stale in ("clock_tree.csv", "clock_tree.txt"):
        (args.out / stale).unlink(missing_ok=True)

    try:
        check_inputs(args)
        copy_constraints(args.sdc_dir, args.out / "sdc")
        jobs = max(1, min(args.jobs, MAX_JOBS))
        before = stamps(args)
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            runs = list(pool.map(lambda pair: run_session(args, *pair),
                                 [(mode, corner) for mode in MODES for corner in CORNERS]))
        failures = []
        # A flow run that rewrites the layout meanwhile leaves sessions on different files.
        changed = [path for path, stamp in stamps(args).items() if stamp != before[path]]
        if changed:
            failures.append("rewritten during the run: " + ", ".join(changed))
        figures, spares = {}, {}
        for mode, corner, status, seconds in runs:
            print(f"clock_report: {mode}/{corner} session {seconds:.0f} s")
            try:
                check_log(mode, corner, status, args.out / f"{mode}_{corner}.log")
                session = read_records(mode, corner, args.out / f"{mode}_{corner}.tsv")
                figures[(mode, corner)] = summarize(mode, corner, session)
                spares[(mode, corner)] = len(session["spares"])
            except Failure as failure:
                failures.append(str(failure))
        if failures:
            raise Failure("\n".join(failures))
    except Failure as failure:
        for line in str(failure).splitlines():
            print(f"clock_report: FAIL {line}" if not line.startswith("    ") else line)
        return 1

    text = table(figures, spares)
    (args.out / "clock_tree.txt").write_text(text)
    write_csv(args.out / "clock_tree.csv", figures)
    print(text, end="")
    print(f"clock_report: wrote {args.out / 'clock_tree.txt'} and {args.out / 'clock_tree.csv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
