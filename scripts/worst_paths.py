#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
LINE = re.compile(r"^(\S+)\s+(func|shift)\s+(slow|fast)\s+(max|min)\s+(-?\d+\.\d+)\s+(\S+)$")


def run(arguments, mode, corner):
    environment = dict(os.environ, PLATFORM_DIR=arguments.platform, KIT_DIR=arguments.kit, PATHS_MODE=mode,
                       PATHS_CORNER=corner, PATHS_OUT=str(arguments.out), PATHS_DEF=arguments.def_file,
                       PATHS_SPEF=getattr(arguments, f"spef_{corner}"), PATHS_SDC=getattr(arguments, f"{mode}_sdc"))
    log = Path(arguments.out, f"{mode}_{corner}.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit",
                                 "scripts/worst_paths.tcl"], env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=1800)
    return mode, corner, result.returncode, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef-slow", required=True, help="extracted parasitics at the slow corner")
    parser.add_argument("--spef-fast", required=True, help="extracted parasitics at the fast corner")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--func-sdc", default="constraints/bnd_func.sdc")
    parser.add_argument("--shift-sdc", default="constraints/bnd_shift.sdc")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    arguments.out = Path(arguments.out)
    arguments.out.mkdir(parents=True, exist_ok=True)

    for path in (arguments.def_file, arguments.spef_slow, arguments.spef_fast, arguments.func_sdc, arguments.shift_sdc):
        if not Path(path).is_file():
            print(f"worst_paths: FAIL {path} is missing")
            return 1
    failed = 0
    with ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(lambda session: run(arguments, *session), SESSIONS))
    rows = []
    for mode, corner, code, log in results:
        summary = arguments.out / f"{mode}_{corner}.txt"
        if code != 0 or not summary.is_file():
            print(f"worst_paths: FAIL {mode} {corner}: session ended with {code}, see {log}")
            failed += 1
            continue
        for line in summary.read_text().splitlines():
            found = LINE.match(line.strip())
            if not found:
                print(f"worst_paths: FAIL unparsed line in {summary}: {line}")
                failed += 1
                continue
            rows.append(found.groups())
            name, mode, corner, side = found.groups()[:4]
            report = arguments.out / f"{mode}_{corner}_{name}_{side}.rpt"
            if not report.is_file() or "slack" not in report.read_text():
                print(f"worst_paths: FAIL {report} holds no path")
                failed += 1
    print(f"{'paths':12} {'mode':5} {'corner':6} {'check':5} {'slack ns':>9}  endpoint")
    for name, mode, corner, side, slack, pin in rows:
        print(f"{name:12} {mode:5} {corner:6} {'setup' if side == 'max' else 'hold':5} {float(slack):9.3f}  {pin}")
        if float(slack) < 0:
            failed += 1
    print(f"worst_paths: {len(rows)} paths, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
