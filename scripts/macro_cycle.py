#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
DATA_BITS = 32


class Failure(Exception):
    pass


# SPECIFICATION
# The core clock's period and setup uncertainty come from the limits, through every included file.
def core_clock(config):
    pending = [Path(config)]
    seen = set()
    while pending:
        path = pending.pop(0)
        if path in seen:
            continue
        seen.add(path)
        if not path.is_file():
            raise Failure(f"{path} is missing")
        data = tomllib.loads(path.read_text())
        include = data.get("include", [])
        pending += [ROOT / name for name in ([include] if isinstance(include, str) else include)]
        for clock in data.get("timing", {}).get("clock", []):
            if clock.get("name") == "clk_core" and "func" in clock.get("modes", []):
                return float(clock["period_ns"]), float(clock["uncertainty_ns"][1]), path
    raise Failure(f"no clk_core clock of mode func in {config} or its includes")


# SESSION
def run_session(args):
    result = args.out / "delays.txt"
    log = args.out / "macro_cycle.log"
    result.unlink(missing_ok=True)
    env = dict(os.environ, PLATFORM_DIR=str(args.platform), KIT_DIR=str(args.kit), CYCLE_MASTER=MASTER,
               CYCLE_DEF=str(args.def_file), CYCLE_SPEF=str(args.spef), CYCLE_SDC=str(args.sdc),
               CYCLE_RESULT=str(result))
    command = [args.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/macro_cycle.tcl")]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=args.root, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"the timing session ran past {args.timeout:.0f} s, see {log}")
    if status != 0:
        raise Failure(f"the timing session exited with {status}, see {log}")
    if not result.is_file():
        raise Failure(f"the timing session wrote no {result}, see {log}")
    return result.read_text().splitlines()


def parse(lines):
    delays, period, count = {}, None, None
    for line in lines:
        words = line.split()
        if words and words[0] == "delay" and len(words) == 4:
            _, macro, pin, value = words
            delays.setdefault(macro, []).append((float(value), pin))
        elif words and words[0] == "period" and len(words) == 2:
            period = float(words[1])
        elif words and words[0] == "macros" and len(words) == 2:
            count = int(words[1])
        else:
            raise Failure(f"unparsed line of the timing session: {line}")
    if period is None or count is None:
        raise Failure("the timing session gave no period or no macro count")
    if count == 0 or len(delays) != count:
        raise Failure(f"{count} placed macros, {len(delays)} with read data timed")
    for macro, found in delays.items():
        if len({pin for _, pin in found}) != DATA_BITS:
            raise Failure(f"{macro}: {len({pin for _, pin in found})} read data pins timed, not {DATA_BITS}")
    return delays, period


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration with the limits")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True, help="extracted parasitics at the slow corner")
    parser.add_argument("--sdc", type=Path, required=True, help="constraints of mode func")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--kit", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--root", type=Path, default=ROOT, help="folder the constraints are read from")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=float, default=1200.0)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    try:
        period, uncertainty, source = core_clock(args.config)
        for path in (args.def_file, args.spef, args.root / args.sdc):
            if not Path(path).is_file():
                raise Failure(f"{path} is missing")
        delays, timed_period = parse(run_session(args))
        if abs(timed_period - period) > 1e-4:
            raise Failure(f"the constraints give clk_core {timed_period:.3f} ns, the limits {period:.3f} ns")
    except Failure as error:
        print(f"macro_cycle: FAIL {error}")
        return 1

    bar = period - uncertainty
    lines = [f"Core period {period:.3f} ns less setup uncertainty {uncertainty:.3f} ns ({source.name}): "
             f"{bar:.3f} ns", "", f"{'macro':40} {'slowest A_CLK to A_DOUT':>24} {'spare':>8}  pin"]
    failed = 0
    for macro in sorted(delays):
        value, pin = max(delays[macro])
        spare = bar - value
        failed += spare < 0
        lines.append(f"{macro:40} {value:21.3f} ns {spare:8.3f}  {pin.split('/')[-1]}")
    (args.out / "macro_cycle.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    worst = max(max(found) for found in delays.values())
    verdict = "FAIL" if failed else "PASS"
    print(f"macro_cycle: {verdict} {len(delays)} macros, slowest read {worst[0]:.3f} ns derated "
          f"against {bar:.3f} ns, {failed} over")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
