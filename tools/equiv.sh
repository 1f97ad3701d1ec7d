#!/usr/bin/env bash
# Proves a netlist of the flow equal to the RTL.
set -euo pipefail

netlist=$(readlink -f "${1:?usage: tools/equiv.sh NETLIST OUT_DIR}")
out=${2:?usage: tools/equiv.sh NETLIST OUT_DIR}
stages=$(readlink -f "$SYNTH_DIR/stages")
platform=${PLATFORM_DIR:?}
kit=$(readlink -f "${KIT_DIR:?}")
sources=()
for file in $DESIGN_FILES; do sources+=("$(readlink -f "$file")"); done

# WORK FOLDER
# The checker refuses paths through a link and inputs in its working folder,
# so it runs in the real folder with its inputs one level below.
mkdir -p "$out"
work=$(readlink -f "$out")
rm -rf "$work/in"
mkdir -p "$work/in"
cd "$work"

libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
while read -r lib; do
    case $lib in *RM_IHPSG13_2P_512x32_c2_bm_bist*) libs+=("$lib") ;; esac
done <"$kit/sram_lib_slow.txt"

# REFERENCE
# The scan outputs exist in the RTL only as tied ports, so they leave both designs.
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top "$DESIGN_TOP" "${lib_args[@]}" --remove-port scan_out \
    -o in/ref.v --findings in/ref.findings "${sources[@]}" >ref.log 2>&1

sed -e '/^    scan_out,$/d' -e 's/^ output \[5:0\] scan_out;/ wire [5:0] scan_out;/' "$netlist" >in/net.v
if grep -q "output.*scan_out" in/net.v; then
    echo "equiv: scan_out is still a port of the netlist copy" >&2
    exit 1
fi
cp -r "$stages" in/stages

# JOB
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$DESIGN_TOP'"
    echo "verilog_design2_top: '$DESIGN_TOP'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]}" | sed 's/, $//'
    echo "]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: ['clk_core', 'clk_mac']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: ${EQUIV_WALL_S:-1500}"
    echo "threads: ${THREADS:-8}"
    echo "report_json: equiv.json"
    echo "log_file: equiv.log"
} >job.yaml

# Only exit 0 is a proof; 1 is a difference and 2 no answer.
set +e
eqcheck --config job.yaml >equiv.out 2>&1
status=$?
set -e
grep "Verdict" equiv.out || tail -5 equiv.out
exit $status
