#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CHECK = ROOT / "scripts" / "spare_clusters.py"


class Failure(Exception):
    pass


# EDITS
def replace(text, pattern, new, count=1):
    edited, found = re.subn(pattern, new, text, flags=re.M)
    if found != count:
        raise Failure(f"'{pattern}' found {found} times in the layout, expected {count}")
    return edited


def net_of(text, name):
    found = re.search(rf"^ *- {re.escape(name)} ([^;]*);", text, re.M)
    if not found:
        raise Failure(f"no net {name} in the layout")
    return re.findall(r"\( (\S+) (\S+) \)", found[1].split(" + ")[0])


def tie_nets(text, cluster):
    names = re.findall(rf"^ *- (spare_{cluster}_tielo\d+_net) ", text, re.M)
    if not names:
        raise Failure(f"no tie net of spare_{cluster} in the layout")
    return {name: net_of(text, name) for name in names}


def move_pin(text, pin, target):
    text = replace(text, rf" \( {pin[0]} {pin[1]} \)", "")
    return replace(text, rf"^( *- {re.escape(target)} \( \S+ \S+ \))", rf"\1 ( {pin[0]} {pin[1]} )")


def spare_removed(text):
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M)[1])
    text = replace(text, r"^COMPONENTS \d+ ;", f"COMPONENTS {count - 1} ;")
    text = replace(text, r"^ *- spare_r3_c4_nand1 [^;]*;\n", "")
    return replace(text, r" \( spare_r3_c4_nand1 \S+ \)", "", count=2)


def input_open(text):
    return replace(text, r" \( spare_r2_c3_xor0 A \)", "")


def ninth_load(text):
    nets = tie_nets(text, "r1_c5")
    target = max(nets, key=lambda name: len(nets[name]))
    source = next(name for name in nets if name != target)
    return move_pin(text, nets[source][-1], target)


def output_connected(text):
    return replace(text, r"^( *- _000001_ \( \S+ \S+ \))", r"\1 ( spare_r4_c2_inv1 Y )")


def cluster_moved(text):
    pattern = r"^( *- spare_r4_c4_\w+ \S+ \+ (?:PLACED|FIXED) \( )(\d+)"
    cells = len(re.findall(pattern, text, re.M))
    if not cells:
        raise Failure("no placed cell of spare_r4_c4 in the layout")
    return replace(text, pattern, lambda found: f"{found[1]}{int(found[2]) + 1000000}", count=cells)


def tie_net_leaves(text):
    nets = tie_nets(text, "r0_c0")
    target = min(nets, key=lambda name: len(nets[name]))
    return move_pin(text, ("spare_r0_c1_inv0", "A"), target)


def clock_on_design_net(text):
    clock = re.search(r"^ *- (clknet_leaf_\S+) ", text, re.M)
    if not clock:
        raise Failure("no leaf clock net in the layout")
    return move_pin(text, ("spare_r5_c1_sdfrbpq0", "CLK"), clock[1])


def placement_unparsed(text):
    return replace(text, r"^( *- spare_r6_c6_inv0 \S+ \+ (?:PLACED|FIXED) \( \d+) \d+ \)", r"\1 )")


def net_unparsed(text):
    return replace(text, r"^( *- _000002_ .*) \+ USE SIGNAL", r"\1 + USAGE SIGNAL")


# Each case: a name, the edit, extra options and the failure it must give.
CASES = [
    ("spare_removed", spare_removed, [], r"cluster r3_c4: no spare_r3_c4_nand1 \(sg13g2_nand2_1\)"),
    ("input_open", input_open, [], r"input spare_r2_c3_xor0/A is on no net"),
    ("ninth_load", ninth_load, [], r"tie net spare_r1_c5_tielo\d+_net has 9 loads, more than 8"),
    ("output_connected", output_connected, [], r"output spare_r4_c2_inv1/Y is on net _000001_"),
    ("cluster_moved", cluster_moved, [], r"lies \d+\.\d um from the nearest complete cluster r[3-5]_c[3-5], "
                                         r"beyond the reach"),
    ("reach_lowered", None, ["--reach", "150"], r"beyond the reach of 150\.0 um"),
    ("tie_net_leaves", tie_net_leaves, [], r"tie net spare_r0_c0_tielo\d+_net leaves its cluster's spare inputs "
                                           r"at spare_r0_c1_inv0/A"),
    ("clock_on_design_net", clock_on_design_net, [], r"clock pin spare_r5_c1_sdfrbpq0/CLK is on net clknet_leaf_"),
    ("placement_unparsed", placement_unparsed, [], r"unparsed placement of spare_r6_c6_inv0"),
    ("net_unparsed", net_unparsed, [], r"unparsed net _000002_, keyword USAGE"),
]


def run(args, name, layout, options):
    command = [sys.executable, str(CHECK), "--def", str(layout), "--settings", str(args.settings),
               "--out", str(args.work / name)] + [f"--lef={lef}" for lef in args.lef] + options
    result = subprocess.run(command, capture_output=True, text=True)
    (args.work / f"{name}.txt").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def run_case(args, text, case):
    name, edit, options, reason = case
    layout = args.def_file
    if edit:
        layout = args.work / f"{name}.def"
        try:
            layout.write_text(edit(text))
        except Failure as failure:
            return name, False, f"not planted: {failure}"
    status, output = run(args, name, layout, options)
    if status == 1 and re.search(rf"^spare_clusters: FAIL .*{reason}", output, re.M):
        if edit:
            layout.unlink()
        return name, True, next(line for line in output.splitlines() if re.search(reason, line))
    return name, False, f"exit {status}, no line matching '{reason}', see {args.work / name}.txt"


def main():
    parser = argparse.ArgumentParser(description="Layouts with planted spare cluster faults, each of which "
                                                 "the spare cluster check must fail.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="a layout that passes")
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True)
    parser.add_argument("--work", type=Path, required=True, help="scratch folder for the bad copies")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    try:
        text = args.def_file.read_text()
    except OSError as error:
        print(f"spare_cluster_cases: FAIL {error}")
        return 1

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        baseline = pool.submit(run, args, "good", args.def_file, [])
        results = list(pool.map(lambda case: run_case(args, text, case), CASES))
    status = baseline.result()[0]
    good = status == 0
    print(f"spare_cluster_cases: {'ok  ' if good else 'FAIL'} good layout {args.def_file} "
          f"{'passes' if good else f'fails (exit {status}), see ' + str(args.work / 'good.txt')}")
    for name, ok, detail in results:
        print(f"spare_cluster_cases: {'ok  ' if ok else 'FAIL'} {name}: {detail}")
    failed = [name for name, ok, _ in results if not ok] + ([] if good else ["good"])
    if failed:
        print(f"spare_cluster_cases: FAIL {len(failed)} of {len(CASES) + 1} runs: {', '.join(failed)}")
        return 1
    print(f"spare_cluster_cases: PASS the good layout passes and all {len(CASES)} cases fail as planted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
