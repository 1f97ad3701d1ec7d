#!/usr/bin/env bash
# Compares two gate-level netlists of the block register by register and lists the points that differ.
set -euo pipefail

# Any failure of the script itself ends as no answer, never as a difference.
trap 'echo "eco_compare: FAIL line $LINENO" >&2; exit 2' ERR

usage="usage: tools/eco_compare.sh NETLIST_A NETLIST_B OUT_DIR"
netlist_a=$(readlink -m "${1:?$usage}")
netlist_b=$(readlink -m "${2:?$usage}")
out=${3:?$usage}
top=${DESIGN_TOP:-bnd}
platform=${PLATFORM_DIR:?}
kit=$(readlink -f "${KIT_DIR:?}")
for file in "$netlist_a" "$netlist_b"; do
    [ -s "$file" ] || { echo "eco_compare: FAIL $file is missing or empty" >&2; exit 2; }
done

# WORK FOLDER
# eqcheck refuses paths through a link and inputs in its working folder.
mkdir -p "$out"
work=$(readlink -f "$out")
rm -rf "$work/in" "$work/points.txt" "$work/equiv.json"
mkdir -p "$work/in"
cd "$work"

libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
while read -r lib; do
    case $lib in *RM_IHPSG13_2P_512x32_c2_bm_bist*) libs+=("$lib") ;; esac
done <"$kit/sram_lib_slow.txt"

# NETLIST COPIES
# The scan outputs leave both copies. A scan lockup latch feeds only a scan data pin, which the held
# scan enable hides, and has no partner in a synthesized netlist: a tie takes its place in the copy,
# or the register-by-register check stops without an answer on the flop behind it.
prepare() {
    perl -0pe '
        s{^(module\s+'"$top"'\s*\()(.*?)\)\s*;}{
            my ($head, $list) = ($1, $2);
            my @ports = grep { $_ ne "scan_out" } map { s/^\s+|\s+$//gr } split /,/, $list;
            $head . join(",\n    ", @ports) . ");"
        }sme;
        s{^(\s*)output\s+\[5:0\]\s+scan_out\s*;}{$1wire [5:0] scan_out;}m;
        s{sg13g2_dllrq_1\s+(scan_lockup_\w+)\s*\([^;]*?\.Q\(([^)\s]+)\s*\)[^;]*;}{sg13g2_tielo $1 (.L_LO($2));}g;
    ' "$1" >"$2"
    if grep -qE "output.*scan_out|sg13g2_dllrq_1 +scan_lockup" "$2"; then
        echo "eco_compare: FAIL $2 still has a scan output port or a lockup latch" >&2
        exit 2
    fi
}
prepare "$netlist_a" in/a.v
prepare "$netlist_b" in/b.v

# JOB
# Netlist B is the golden design. The spares of netlist A are registers without a partner that no
# port rests on, which the strict check allows.
{
    echo "input_paths: ['in/b.v', 'in/a.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]}" | sed 's/, $//'
    echo "]"
    echo "registers: paired"
    echo "clock: ['clk_core', 'clk_mac']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "max_reported_differences: 100000"
    echo "budget_wall_s: ${EQUIV_WALL_S:-1500}"
    echo "threads: ${THREADS:-4}"
    echo "report_json: equiv.json"
    echo "log_file: equiv.log"
} >job.yaml

# The tool's status is kept: 0 equivalent, 1 different, 2 or more no answer.
status=0
eqcheck --config job.yaml >equiv.out 2>&1 || status=$?
grep "Verdict" equiv.out || tail -5 equiv.out

# POINTS
# One line a point: the register, clock gate, macro or port, a tab, and what differs there.
if [ ! -s equiv.json ]; then
    echo "eco_compare: FAIL no report from eqcheck (exit $status)" >&2
    exit $((status >= 2 ? status : 2))
fi
python3 - equiv.json points.txt <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
names = []
for item in report.get("comparison", {}).get("differences", []) or []:
    names.append(item["golden"])
for item in (report.get("diagnosis") or {}).get("failing", []) or []:
    names.append(item["golden"])
lines = []
for name in dict.fromkeys(names):
    if ":" in name:
        where, what = name.rsplit(":", 1)
    elif "." in name:
        where, pin = name.rsplit(".", 1)
        what = "pin " + pin
    else:
        where, what = name, "output"
    lines.append("%s\t%s" % (where, what))
with open(sys.argv[2], "w") as handle:
    handle.write("".join(line + "\n" for line in lines))
seconds = (report.get("resources") or {}).get("wall_s")
print("eco_compare: %s, %d points differ, %.0f s" % (report.get("verdict"), len(lines), seconds or 0))
EOF
exit $status
