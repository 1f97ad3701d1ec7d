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


# USED SPARES
# A metal-only change planted in cluster r3_c4: inv0 drives eco2_what0_n from one design net, and nand0
# drives eco2_what0 from eco2_what0_n and another. The rows below name the nets _010386_ and _001531_,
# and design_nets() puts two design nets of the layout in their place.
USED_ROWS = [
    ("spare_r3_c4", "spare_r3_c4_inv0", "sg13g2_inv_1", "what bit 0 inverted", "A=_010386_ Y=eco2_what0_n"),
    ("spare_r3_c4", "spare_r3_c4_nand0", "sg13g2_nand2_1", "what bit 0 of the read queue",
     "A=eco2_what0_n B=_001531_ Y=eco2_what0"),
]


def design_nets(text):
    """The first two signal nets of the layout whose pins are all on design cells, the first a logic cell."""
    found = []
    for name, pins in re.findall(r"^ *- (_\d+_) ((?:\( \S+ \S+ \) ?)+)", text, re.M):
        insts = re.findall(r"\( (\S+) \S+ \)", pins)
        if len(insts) >= 2 and re.match(r"_\d+_$", insts[0]) and not any(inst.startswith("spare_") for inst in insts):
            found.append(name)
        if len(found) == 2:
            return found
    raise Failure("fewer than two design nets in the layout")


def adopt_nets(text):
    """Puts two design nets of the layout in place of the rows' and cases' _010386_ and _001531_."""
    global USED_ROWS, LAST_A21OI, CASES, NET_A, NET_B
    NET_A, NET_B = design_nets(text)
    swap = {"_010386_": NET_A, "_001531_": NET_B, "_001532_": NET_B + "x"}

    def renamed(value):
        if isinstance(value, str):
            for old, new in swap.items():
                value = value.replace(old, new)
        elif isinstance(value, tuple):
            value = tuple(renamed(part) for part in value)
        elif isinstance(value, list):
            value = [renamed(part) for part in value]
        return value

    USED_ROWS, LAST_A21OI, CASES = renamed(USED_ROWS), renamed(LAST_A21OI), renamed(CASES)


NET_A, NET_B = "_010386_", "_001531_"


def used_list(rows):
    lines = ["# Spares used by the planted change", "\t".join(("cluster", "instance", "cell", "function", "pins"))]
    return "\n".join(lines + ["\t".join(row) for row in rows]) + "\n"


def nets_added(text, nets):
    count = int(re.search(r"^NETS (\d+) ;", text, re.M)[1])
    text = replace(text, r"^NETS \d+ ;", f"NETS {count + len(nets)} ;")
    lines = "".join(f"    - {name} {' '.join(f'( {inst} {pin} )' for inst, pin in pins)} + USE SIGNAL ;\n"
                    for name, pins in nets.items())
    return replace(text, r"^END NETS", lines + "END NETS")


def spares_used(text):
    text = move_pin(text, ("spare_r3_c4_inv0", "A"), NET_A)
    text = move_pin(text, ("spare_r3_c4_nand0", "B"), NET_B)
    text = replace(text, r" \( spare_r3_c4_nand0 A \)", "")
    return nets_added(text, {"eco2_what0_n": [("spare_r3_c4_inv0", "Y"), ("spare_r3_c4_nand0", "A")],
                             "eco2_what0": [("spare_r3_c4_nand0", "Y")]})


def last_a21oi_used(text):
    text = move_pin(spares_used(text), ("spare_r3_c4_a21oi0", "A1"), NET_B)
    text = move_pin(text, ("spare_r3_c4_a21oi0", "A2"), NET_A)
    return nets_added(text, {"eco2_what1": [("spare_r3_c4_a21oi0", "Y")]})


def wired_not_listed(text):
    return output_connected(spares_used(text))


def design_cell_listed(text):
    inst, _ = net_of(text, NET_A)[0]
    master = re.search(rf"^ *- {re.escape(inst)} (\S+) ", text, re.M)
    if not master:
        raise Failure(f"no component {inst} in the layout")
    return used_list(USED_ROWS + [("spare_r3_c4", inst, master[1], "a design cell", f"A={NET_A}")])


def rows_edited(rows, old, new):
    return used_list([row[:4] + (row[4].replace(old, new),) for row in rows])


LAST_A21OI = USED_ROWS + [("spare_r3_c4", "spare_r3_c4_a21oi0", "sg13g2_a21oi_1", "what bit 1 of the read queue",
                           "A1=_001531_ A2=_010386_ Y=eco2_what1")]
GOOD_USED = ("good_used", spares_used, lambda text: used_list(USED_ROWS))


# Each case: a name, the edit, the list of used spares (or None), extra options and the failure it
# must give.
CASES = [
    ("spare_removed", spare_removed, None, [], r"cluster r3_c4: no spare_r3_c4_nand1 \(sg13g2_nand2_1\)"),
    ("input_open", input_open, None, [], r"input spare_r2_c3_xor0/A is on no net"),
    ("ninth_load", ninth_load, None, [], r"tie net spare_r1_c5_tielo\d+_net has 9 loads, more than 8"),
    ("output_connected", output_connected, None, [], r"output spare_r4_c2_inv1/Y is on net _000001_"),
    ("cluster_moved", cluster_moved, None, [], r"lies \d+\.\d um from the nearest complete cluster r[3-5]_c[3-5], "
                                               r"beyond the reach"),
    ("reach_lowered", None, None, ["--reach", "150"], r"beyond the reach of 150\.0 um"),
    ("tie_net_leaves", tie_net_leaves, None, [], r"tie net spare_r0_c0_tielo\d+_net leaves its cluster's spare "
                                                 r"inputs at spare_r0_c1_inv0/A"),
    ("clock_on_design_net", clock_on_design_net, None, [],
     r"clock pin spare_r5_c1_sdfrbpq0/CLK is on net clknet_leaf_"),
    ("placement_unparsed", placement_unparsed, None, [], r"unparsed placement of spare_r6_c6_inv0"),
    ("net_unparsed", net_unparsed, None, [], r"unparsed net _000002_, keyword USAGE"),
    ("last_of_kind_used", last_a21oi_used, lambda text: used_list(LAST_A21OI), [],
     r"cluster r3_c4: no unused sg13g2_a21oi_1 left, the list takes 1 of 1"),
    ("listed_net_differs", spares_used, lambda text: rows_edited(USED_ROWS, f"B={NET_B}", f"B={NET_B}x"), [],
     r"spare_r3_c4_nand0/B is on net _001531_ in the layout, the list says _001532_"),
    ("wired_not_listed", wired_not_listed, lambda text: used_list(USED_ROWS), [],
     r"output spare_r4_c2_inv1/Y is on net _000001_, and spare_r4_c2_inv1 is not in the list of used spares"),
    ("design_cell_listed", spares_used, design_cell_listed, [], r"_\d+_ \(sg13g2_\w+\) is not a spare"),
    ("used_input_unlisted", spares_used, lambda text: rows_edited(USED_ROWS, f" B={NET_B}", ""), [],
     r"input spare_r3_c4_nand0/B is on net _001531_, not a tie net of its own cluster, and the list gives no net"),
    ("used_row_unparsed", spares_used, lambda text: used_list(USED_ROWS).replace("\twhat bit 0 inverted", ""), [],
     r"unparsed line 'spare_r3_c4\tspare_r3_c4_inv0\t"),
]


def run(args, name, layout, options, used=None):
    command = [sys.executable, str(CHECK), "--def", str(layout), "--settings", str(args.settings),
               "--out", str(args.work / name)] + [f"--lef={lef}" for lef in args.lef] + options
    if used is not None:
        command += ["--used", str(used)]
    result = subprocess.run(command, capture_output=True, text=True)
    (args.work / f"{name}.txt").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def planted(args, text, name, edit, used):
    layout, used_file = args.def_file, None
    if edit:
        layout = args.work / f"{name}.def"
        layout.write_text(edit(text))
    if used:
        used_file = args.work / f"{name}.tsv"
        used_file.write_text(used(text))
    return layout, used_file


def run_good(args, text, name, edit=None, used=None):
    try:
        layout, used_file = planted(args, text, name, edit, used)
    except Failure as failure:
        return 1, f"not planted: {failure}"
    status, _ = run(args, name, layout, [], used_file)
    if edit and status == 0:
        layout.unlink()
    return status, f"exit {status}, see {args.work / name}.txt"


def run_case(args, text, case):
    name, edit, used, options, reason = case
    try:
        layout, used_file = planted(args, text, name, edit, used)
    except Failure as failure:
        return name, False, f"not planted: {failure}"
    status, output = run(args, name, layout, options, used_file)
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
    try:
        adopt_nets(text)
    except Failure as failure:
        print(f"spare_cluster_cases: FAIL {failure}")
        return 1

    # Baselines
    # The layout as given must pass, and so must the planted change with its own list of used
    # spares, so that each case below fails for the fault it adds alone.
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        baselines = [pool.submit(run_good, args, text, "good"), pool.submit(run_good, args, text, *GOOD_USED)]
        results = list(pool.map(lambda case: run_case(args, text, case), CASES))
    failed = []
    for (name, what), baseline in zip((("good", f"good layout {args.def_file}"),
                                       ("good_used", "planted change with its list of used spares")), baselines):
        status, detail = baseline.result()
        print(f"spare_cluster_cases: {'ok  ' if status == 0 else 'FAIL'} {what} "
              f"{'passes' if status == 0 else 'fails, ' + detail}")
        failed += [] if status == 0 else [name]
    for name, ok, detail in results:
        print(f"spare_cluster_cases: {'ok  ' if ok else 'FAIL'} {name}: {detail}")
    failed += [name for name, ok, _ in results if not ok]
    if failed:
        print(f"spare_cluster_cases: FAIL {len(failed)} of {len(CASES) + 2} runs: {', '.join(failed)}")
        return 1
    print(f"spare_cluster_cases: PASS both good layouts pass and all {len(CASES)} cases fail as planted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
