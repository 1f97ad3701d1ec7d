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
SESSION_SCRIPT = ROOT / "scripts" / "margins.tcl"
MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
CORNERS = ("slow", "fast")
TOP_ENDPOINTS = 20

# Clock to data out at 1.08 V and 125 C, rising (kit datasheet of RM_IHPSG13_2P_512x32_c2_bm_bist,
# section Timing Characteristics).
DATASHEET_ACCESS_NS = 6.62

# Setup and clock to Q that the one-cycle loop budget allows for the scan flops (design review, SR-3).
LOOP_SETUP_NS = 0.32
LOOP_CLOCK_TO_Q_NS = 0.44
LOOPS = (("context_loop", "context loop, u_ctx to u_ctx"), ("context_write", "context loop, any start to u_ctx"),
         ("map_loop", "map loop, word to word"), ("map_write", "map loop, any start to word"),
         ("map_select", "map select, to far_word and near_match"))

# Fields after the record name.
RECORD_FIELDS = {
    "session": 1,
    "period": 2,
    "derate": 2,
    "mean": 3,
    "levels": 4,
    "sram": 4,
    "stage": 11,
    "hold": 5,
    "untimed": 3,
    "path": 15,
    "endpoints": 1,
    "done": 1,
}

CLASSES = ("bank read", "map loop", "context loop", "output queue", "reader", "crossings", "ports", "other")
SYNCHRONIZER = re.compile(r"(^|\.)(u_reset_\w+|u_\w+_sync)\.")
CONTEXT = re.compile(r"^u_lane\d+\.u_ctx\.")
MAP = re.compile(r"^u_lane\d+\.u_map\.")
BANK = re.compile(r"^u_lane(\d+)\.u_map\.u_bank(\d+)\.u_macro$")

# Every line of a session log must be one of these. The timer only warns when the SPEF is another
# layout's, so any other line fails the run.
KNOWN_LOG_LINE = re.compile(r"^(\[INFO ODB-\d+\] .*|\[WARNING STA-1010\] No common period was found between "
                            r"clocks clk_core and clk_mac\.|)$")


class Failure(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is no number")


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


# SESSIONS
def run_session(args, corner):
    result = args.out / f"{corner}.tsv"
    endpoints = args.out / f"endpoints_{corner}.tsv"
    log = args.out / f"{corner}.log"
    for stale in (result, endpoints):
        stale.unlink(missing_ok=True)
    env = dict(os.environ, PLATFORM_DIR=str(args.platform), KIT_DIR=str(args.kit), MARGINS_CORNER=corner,
               MARGINS_DEF=str(args.def_file), MARGINS_SPEF=str(getattr(args, f"spef_{corner}")),
               MARGINS_SDC=str(args.func_sdc), MARGINS_MASTER=MASTER, MARGINS_RESULT=str(result),
               MARGINS_ENDPOINTS=str(endpoints), MARGINS_REPORTS=str(args.out / "paths"))
    command = [args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SESSION_SCRIPT)]
    start = time.monotonic()
    with open(log, "w") as handle:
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
    session = {"banks": {}, "stages": {}, "holds": {}, "untimed": {}, "paths": {}, "mean": None,
               "levels": None, "period": None, "derate": None, "endpoints": None}
    lines = path.read_text().splitlines()
    done = None
    for number_of_line, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind, values = fields[0], fields[1:]
        where = f"{path}:{number_of_line}"
        if RECORD_FIELDS.get(kind) != len(values) or done is not None:
            raise Failure(f"{where}: unparsed line '{line}'")
        if kind == "session" and values != [corner]:
            raise Failure(f"{where}: session of {values[0]}, expected {corner}")
        elif kind == "period":
            session["period"] = number(values[1], where)
        elif kind == "derate":
            session["derate"] = [number(value, where) for value in values]
        elif kind == "mean":
            session["mean"] = number(values[1], where)
            if int(values[2]) == 0:
                raise Failure(f"{where}: the mean counts no register")
        elif kind == "levels":
            session["levels"] = {"mean": number(values[1], where), "min": int(values[2]), "max": int(values[3])}
        elif kind == "sram":
            bank, pin, early, late = values
            session["banks"].setdefault(bank, {})[pin] = (number(early, where), number(late, where))
        elif kind == "stage":
            bank, level, driver, cell, x, y, net, length, loads, early, late = values
            session["stages"].setdefault(bank, []).append({
                "level": int(level), "driver": driver, "cell": cell, "x": number(x, where), "y": number(y, where),
                "net": net, "length": number(length, where), "loads": int(loads),
                "early": number(early, where), "late": number(late, where)})
        elif kind == "hold":
            bank, group, slack, start, end = values
            session["holds"].setdefault(bank, {})[group] = (number(slack, where), start, end)
        elif kind == "untimed":
            session["untimed"].setdefault(values[0], []).append(values[1])
        elif kind == "path":
            label, side, slack, start, end, start_clock, end_clock = values[:7]
            figures = [number(value, where) for value in values[7:]]
            session["paths"][label] = dict(zip(
                ("launch", "clock_to_q", "data", "capture", "uncertainty", "crpr", "check", "edge"),
                figures), side=side, slack=number(slack, where), start=start, end=end,
                start_clock=start_clock, end_clock=end_clock)
        elif kind == "endpoints":
            session["endpoints"] = int(values[0])
        elif kind == "done":
            done = int(values[0])
    if done is None:
        raise Failure(f"{path}: the session stopped before its last record")
    if done != len(lines):
        raise Failure(f"{path}: {len(lines)} records read, the session wrote {done}")
    for key in ("period", "derate", "mean", "levels", "endpoints"):
        if session[key] is None:
            raise Failure(f"{path}: no {key} record")
    if not session["banks"]:
        raise Failure(f"{path}: no bank")
    for bank in session["banks"]:
        if set(session["banks"][bank]) != {"A_CLK", "B_CLK"}:
            raise Failure(f"{path}: {bank} lacks the arrival at a clock pin")
        if not session["holds"].get(bank) or "B_DIN" not in session["holds"][bank]:
            raise Failure(f"{path}: no timed B_DIN hold at {bank}")
        stages = session["stages"].get(bank, [])
        levels = [stage["level"] for stage in stages]
        if not stages or stages[-1]["cell"] != "port" or levels != list(range(len(stages))):
            raise Failure(f"{path}: the clock path of {bank} does not reach the port")
        for suffix in ("din_hold", "read"):
            if path_key(bank, suffix) not in session["paths"]:
                raise Failure(f"{path}: no {suffix} path of {bank}")
    for label, _ in LOOPS:
        if label not in session["paths"]:
            raise Failure(f"{path}: no {label} path")
    return session


def read_endpoints(corner, path, count):
    if not path.is_file():
        raise Failure(f"{corner}: no endpoint file {path}")
    rows = []
    for number_of_line, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{path}:{number_of_line}: unparsed line '{line}'")
        slack, role, start, end, start_clock, end_clock = fields
        rows.append({"slack": number(slack, f"{path}:{number_of_line}"), "role": role, "start": start, "end": end,
                     "start_clock": start_clock, "end_clock": end_clock})
    if len(rows) != count or len(rows) < TOP_ENDPOINTS:
        raise Failure(f"{path}: {len(rows)} endpoints read, the session counted {count}")
    # The session rounds to 0.1 ps after sorting, so neighbours may swap by that much.
    if any(later["slack"] < earlier["slack"] - 0.00015 for earlier, later in zip(rows, rows[1:])):
        raise Failure(f"{path}: the endpoints are not in order of slack")
    return sorted(rows, key=lambda row: row["slack"])


# FIGURES
def classify(row):
    start, end = row["start"], row["end"]
    if "/" not in start or "/" not in end:
        return "ports"
    if row["start_clock"] != row["end_clock"] or SYNCHRONIZER.search(start) or SYNCHRONIZER.search(end):
        return "crossings"
    if ".u_macro/" in start:
        return "bank read"
    if CONTEXT.match(start) and CONTEXT.match(end):
        return "context loop"
    if MAP.match(start) and MAP.match(end):
        return "map loop"
    for prefix, name in (("u_output_queue.", "output queue"), ("u_reader.", "reader")):
        if end.startswith(prefix) or start.startswith(prefix):
            return name
    return "other"


def lane_and_bank(bank):
    found = BANK.match(bank)
    return (int(found.group(1)), int(found.group(2))) if found else (None, None)


def summarize(sessions, endpoints):
    slow, fast = sessions["slow"], sessions["fast"]
    if slow["period"] != fast["period"] or slow["derate"] != fast["derate"]:
        raise Failure("the two corners were timed with different constraints")
    if set(slow["banks"]) != set(fast["banks"]):
        raise Failure("the two corners placed different banks")
    figures = {"period": slow["period"], "derate": slow["derate"], "levels": slow["levels"], "mean": {},
               "banks": {}, "stages": {}, "paths": {}, "top": [], "classes": {}}
    for corner, session in sessions.items():
        figures["mean"][corner] = session["mean"]
        figures["stages"][corner] = session["stages"]
        figures["paths"][corner] = session["paths"]
    for bank in sorted(slow["banks"]):
        lane, number_of_bank = lane_and_bank(bank)
        entry = {"lane": lane, "bank": number_of_bank, "lead": {}, "holds": fast["holds"][bank],
                 "untimed": fast["untimed"].get(bank, [])}
        for corner, session in sessions.items():
            early, late = session["banks"][bank]["B_CLK"]
            entry["lead"][corner] = session["mean"] - (early + late) / 2
        figures["banks"][bank] = entry

    rows = endpoints["slow"]
    for row in rows:
        row["class"] = classify(row)
    figures["top"] = rows[:TOP_ENDPOINTS]
    for name in CLASSES:
        members = [row for row in rows if row["class"] == name]
        figures["classes"][name] = {
            "top": sum(row["class"] == name for row in figures["top"]),
            "all": len(members),
            "worst": min(members, key=lambda row: row["slack"]) if members else None}
    return figures


def worst_bank(figures):
    return min(figures["banks"], key=lambda bank: figures["banks"][bank]["holds"]["B_DIN"][0])


# The tap is where the bank's own feed chain, built by the clock tree stage, leaves the register tree.
def tap_split(run, corner, bank):
    stages = run["stages"][corner][bank]
    tree = [stage for stage in stages if not stage["driver"].startswith(f"{bank}_clock")]
    if not tree:
        raise Failure(f"no tree buffer above {bank}")
    tap = min(tree, key=lambda stage: stage["level"])
    arrival = (tap["early"] + tap["late"]) / 2
    mean = run["mean"][corner]
    lead = run["banks"][bank]["lead"][corner]
    return {"tap": tap["driver"], "arrival": arrival, "registers": mean - arrival,
            "bank": mean - lead - arrival, "lead": lead}


def path_key(bank, suffix):
    return f"{bank.replace('.', '_')}_{suffix}"


def loop_budget(figures, path):
    return figures["period"] - abs(path["uncertainty"]) - LOOP_SETUP_NS - LOOP_CLOCK_TO_Q_NS


# REPORT
def report(args, figures, other):
    failed = []
    lines = [f"TIMING MARGINS, run {args.label}", "",
             f"layout {args.def_file}", f"constraints {args.func_sdc}, clk_core {figures['period']:.3f} ns, "
             f"derate {figures['derate'][0]:.2f} early and {figures['derate'][1]:.2f} late"]
    if other:
        lines.append(f"compared with run {other['label']} ({other['def']})")
    versus = f" {other['label']}" if other else ""

    # bank input hold and lead
    bank = worst_bank(figures)
    entry = figures["banks"][bank]
    groups = sorted({group for item in figures["banks"].values() for group in item["holds"]})
    lines += ["", "BANK INPUT HOLD AT THE FAST CORNER (ns, worst slack of each input group)", ""]
    lines.append(f"{'bank':32}" + "".join(f"{group:>8}" for group in groups))
    for name, item in figures["banks"].items():
        lines.append(f"{name:32}" + "".join(
            f"{item['holds'][group][0]:8.3f}" if group in item["holds"] else f"{'-':>8}" for group in groups))
        if min(slack for slack, _, _ in item["holds"].values()) < 0:
            failed.append(f"hold at {name}")
    untimed = sorted({group for item in figures["banks"].values() for group in item["untimed"]})
    lines.append(f"untimed inputs (tied): {', '.join(untimed) if untimed else 'none'}")

    lines += ["", "BANK CLOCK LEAD (ns, mean clk_core arrival at the registers less the arrival at B_CLK)", ""]
    header = f"{'bank':32}{'slow':>8}{'fast':>8}"
    if other:
        header += f"{'slow' + versus:>22}{'fast' + versus:>22}"
    lines.append(header)
    for name, item in figures["banks"].items():
        line = f"{name:32}{item['lead']['slow']:8.3f}{item['lead']['fast']:8.3f}"
        if other and name in other["banks"]:
            line += f"{other['banks'][name]['lead']['slow']:22.3f}{other['banks'][name]['lead']['fast']:22.3f}"
        lines.append(line)
    lines.append(f"register mean: {figures['mean']['slow']:.3f} ns slow, {figures['mean']['fast']:.3f} ns fast"
                 + (f"; {other['mean']['slow']:.3f} and {other['mean']['fast']:.3f} ns in{versus}" if other else ""))

    lines += ["", f"LEAD OF {bank} SPLIT AT ITS TAP (ns, midway arrivals)", ""]
    lines.append(f"{'run':16}{'corner':8}{'tap':26}{'tap':>8}{'registers':>11}{'bank':>8}{'lead':>8}"
                 f"{'register levels':>18}{'bank levels':>13}")
    for run in [figures] + ([other] if other else []):
        for corner in CORNERS:
            if bank not in run["stages"][corner]:
                continue
            split = tap_split(run, corner, bank)
            levels = run.get("levels")
            lines.append(f"{run.get('label', args.label):16}{corner:8}{split['tap']:26}{split['arrival']:8.3f}"
                         f"{split['registers']:11.3f}{split['bank']:8.3f}{split['lead']:8.3f}"
                         + (f"{levels['mean']:9.2f} ({levels['min']}-{levels['max']})" if levels else f"{'-':>18}")
                         + f"{len(run['stages'][corner][bank]) - 1:13}")
    lines.append("registers and bank: their arrival less the tap's; levels: cells between the port and the clock pin")

    path = figures["paths"]["fast"][path_key(bank, "din_hold")]
    lines += ["", f"WORST B_DIN HOLD: {bank} (lane {entry['lane']}, bank {entry['bank']}), fast corner", ""]
    lines += path_lines(path, "hold")
    if other and path_key(bank, "din_hold") in other["paths"]["fast"]:
        lines += ["", f"the same bank in{versus}", ""]
        lines += path_lines(other["paths"]["fast"][path_key(bank, "din_hold")], "hold")

    for corner in CORNERS:
        lines += ["", f"CLOCK PATH TO {bank}/B_CLK, {corner} corner (late arrival at each driver's output, ns)",
                  "the net is the one the driver feeds, the step the delay of the driver and the wire ahead of it", ""]
        lines += stage_lines(figures["stages"][corner][bank])
        if other and bank in other["stages"][corner]:
            lines += ["", f"the same in{versus}", ""]
            lines += stage_lines(other["stages"][corner][bank])

    # setup endpoints
    lines += ["", f"SETUP AT THE SLOW CORNER, {TOP_ENDPOINTS} WORST ENDPOINTS (one path each)", ""]
    lines.append(f"{'':3}{'slack':>8}  {'class':13} {'check':9} start -> end")
    for rank, row in enumerate(figures["top"], 1):
        lines.append(f"{rank:3}{row['slack']:8.3f}  {row['class']:13} {row['role']:9} {row['start']} -> {row['end']}")
        if row["slack"] < 0:
            failed.append(f"setup at {row['end']}")
    lines += ["", f"{'class':14}{'in worst 20':>12}{'endpoints':>11}{'worst slack':>13}  worst endpoint"]
    for name, item in figures["classes"].items():
        worst = item["worst"]
        lines.append(f"{name:14}{item['top']:12}{item['all']:11}" +
                     (f"{worst['slack']:13.3f}  {worst['end']}" if worst else f"{'-':>13}"))

    # one-cycle loops
    lines += ["", "ONE-CYCLE LOOPS AT THE SLOW CORNER (ns, derated)", ""]
    for label, title in LOOPS:
        path = figures["paths"]["slow"][label]
        budget = loop_budget(figures, path)
        skew = path["capture"] - path["launch"]
        spare = budget - path["data"]
        lines += [f"{title}: {path['start']} -> {path['end']}",
                  f"  clock to Q {path['clock_to_q']:.3f}, data delay {path['data']:.3f} "
                  f"({path['data'] / figures['derate'][1]:.3f} before derate) against {budget:.3f}, "
                  f"spare {spare:.3f}",
                  f"  launch clock {path['launch']:.3f}, capture clock {path['capture']:.3f}, skew {skew:+.3f}, "
                  f"pessimism removed {abs(path['crpr']):.3f}, setup {abs(path['check']):.3f}, "
                  f"slack {path['slack']:.3f}"]
        if other and label in other["paths"]["slow"]:
            reference = other["paths"]["slow"][label]
            lines.append(f"  in{versus}: data delay {reference['data']:.3f}, skew "
                         f"{reference['capture'] - reference['launch']:+.3f}, slack {reference['slack']:.3f}")
        if spare < 0 or path["slack"] < 0:
            failed.append(title)
    lines.append(f"budget {figures['period']:.3f} - {abs(path['uncertainty']):.3f} uncertainty - {LOOP_SETUP_NS:.2f} "
                 f"setup - {LOOP_CLOCK_TO_Q_NS:.2f} clock to Q = {budget:.3f} ns derated")

    # bank reads
    lines += ["", "BANK READ AT THE SLOW CORNER (ns)", ""]
    lines.append(f"{'bank':32}{'A_CLK':>8}{'to DOUT':>9}{'no derate':>10}{'to D':>7}{'capture':>9}{'setup':>7}"
                 f"{'slack':>8}" + (f"{'slack' + versus:>18}" if other else ""))
    reads = {}
    for name in figures["banks"]:
        path = figures["paths"]["slow"][path_key(name, "read")]
        reads[name] = path
        line = (f"{name:32}{path['launch']:8.3f}{path['clock_to_q']:9.3f}"
                f"{path['clock_to_q'] / figures['derate'][1]:10.3f}{path['data']:7.3f}{path['capture']:9.3f}"
                f"{abs(path['check']):7.3f}{path['slack']:8.3f}")
        if other and path_key(name, "read") in other["paths"]["slow"]:
            line += f"{other['paths']['slow'][path_key(name, 'read')]['slack']:18.3f}"
        lines.append(line)
        if path["slack"] < 0:
            failed.append(f"read of {name}")
    slowest = min(reads, key=lambda name: reads[name]["slack"])
    lines += [f"datasheet clock to data out {DATASHEET_ACCESS_NS:.2f} ns, "
              f"{DATASHEET_ACCESS_NS * figures['derate'][1]:.3f} ns derated", "",
              f"worst read: {slowest}", ""]
    lines += path_lines(reads[slowest], "setup")
    for name in dict.fromkeys([bank, slowest]):
        if other and path_key(name, "read") in other["paths"]["slow"]:
            lines += ["", f"read of {name} in{versus}", ""]
            lines += path_lines(other["paths"]["slow"][path_key(name, "read")], "setup")
    return lines, failed


def path_lines(path, check):
    return [f"  start            {path['start']} ({path['start_clock']})",
            f"  end              {path['end']} ({path['end_clock']})",
            f"  launch clock     {path['launch']:8.4f}",
            f"  clock to output  {path['clock_to_q']:8.4f}",
            f"  to the end pin   {path['data']:8.4f}",
            f"  data arrival     {path['launch'] + path['clock_to_q'] + path['data']:8.4f}",
            f"  capture clock    {path['capture']:8.4f}",
            f"  uncertainty      {abs(path['uncertainty']):8.4f}",
            f"  pessimism        {abs(path['crpr']):8.4f} removed",
            f"  library {check:8} {abs(path['check']):8.4f}",
            f"  slack            {path['slack']:8.4f}"]


def stage_lines(stages):
    lines = [f"{'level':>5}  {'driver':48}{'cell':15}{'x um':>9}{'y um':>9}{'net um':>8}{'loads':>6}"
             f"{'late':>8}{'step':>8}"]
    previous = 0.0
    for stage in reversed(stages):
        lines.append(f"{len(stages) - 1 - stage['level']:5}  {stage['driver']:48}{stage['cell']:15}"
                     f"{stage['x']:9.1f}{stage['y']:9.1f}{stage['length']:8.0f}{stage['loads']:6}"
                     f"{stage['late']:8.4f}{stage['late'] - previous:8.4f}")
        previous = stage["late"]
    return lines


def load_other(path):
    if not path.is_file():
        raise Failure(f"no figures of the compared run: {path} is missing")
    try:
        other = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: unparsed ({error})")
    for key in ("label", "def", "banks", "stages", "paths", "mean"):
        if key not in other:
            raise Failure(f"{path}: no {key}")
    return other


def main():
    parser = argparse.ArgumentParser(description="Hold, setup, loop and bank read margins of the routed block.")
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
    parser.add_argument("--threads", type=int, default=2, choices=(1, 2))
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for one session")
    args = parser.parse_args()
    for name in ("def_file", "spef_slow", "spef_fast", "platform", "kit", "out"):
        setattr(args, name, getattr(args, name).resolve())
    args.label = args.label or args.out.name
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "paths").mkdir(exist_ok=True)
    for stale in ("margins.txt", "figures.json"):
        (args.out / stale).unlink(missing_ok=True)

    try:
        check_inputs(args)
        other = load_other(args.compare / "figures.json") if args.compare else None
        with ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
            runs = list(pool.map(lambda corner: run_session(args, corner), CORNERS))
        sessions, endpoints, failures = {}, {}, []
        for corner, status, seconds in runs:
            print(f"margins: {corner} session {seconds:.0f} s")
            try:
                check_log(corner, status, args.out / f"{corner}.log")
                sessions[corner] = read_records(corner, args.out / f"{corner}.tsv")
                endpoints[corner] = read_endpoints(corner, args.out / f"endpoints_{corner}.tsv",
                                                   sessions[corner]["endpoints"])
            except Failure as failure:
                failures.append(str(failure))
        if failures:
            raise Failure("\n".join(failures))
        figures = summarize(sessions, endpoints)
        lines, failed = report(args, figures, other)
    except Failure as failure:
        for line in str(failure).splitlines():
            print(line if line.startswith("    ") else f"margins: FAIL {line}")
        return 1

    figures["label"] = args.label
    figures["def"] = str(args.def_file)
    (args.out / "figures.json").write_text(json.dumps(figures, indent=1) + "\n")
    (args.out / "margins.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        print(f"margins: FAIL {len(failed)} margins below zero: {', '.join(failed)}")
        return 1
    print(f"margins: PASS run {args.label}, report {args.out / 'margins.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
