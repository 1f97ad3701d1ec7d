#!/usr/bin/env bash
# The bench and model of the repairs against release 1.6's RTL: the runs of merges across frames and of
# late intervals must each fail on the repaired rule's mismatch, and the reset sweep on the MAC reset.
#
#   tests/faults/repairs_bench_on_1.6.sh DESIGN_JSON WORK SIMULATOR CELL_MODELS SRAM_VERILOG_LIST UNDO_PATCH
set -u
design=$1
work=$2
simulator=$3
cells=$4
sram_list=$5
undo=$6

rm -rf "$work"
mkdir -p "$work/src"
cp -r rtl model tb "$design" "$work/src/" || exit 1
patch -p1 -s -d "$work/src" < "$undo" || { echo "repairs-bench-case: FAIL $undo does not apply"; exit 1; }

json=$work/src/$(basename "$design")
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$json") || exit 1
{
    echo "$cells/sg13g2_stdcell.v"
    echo "$cells/sg13g2_udp.v"
    cat "$sram_list"
    python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print('\n'.join(sys.argv[2] + '/' + f for f in d['files'] + d['bench']['files']))" "$json" "$work/src"
} > "$work/files.f" || exit 1

# Each run with the line that its failure must show: an RS word of channel 8 and tag 9 expected where
# another was seen, a map word changed by an interval past the sixteenth, and no packet lost at the first
# clk_mac edges of a MAC reset. The other reset runs must only end with a BENCH line.
runs=(
    "mergeframes|edge [0-9]+: erase_data [0-9a-f]+, expected 9012[0-9a-f]{8} "
    "lateframes|map word [0-9a-f]+ of minislot [0-3], frame [0-3], expected [0-9a-f]+ as after its sixteenth interval"
    "resetsweep|and 0 lost at a MAC reset, expected 2 and 1"
    "resets|"
    "crossing|"
)
failed=0
for run in "${runs[@]}"; do
    name=${run%%|*}
    reason=${run#*|}
    log=$work/$name.log
    $simulator "$work/files.f" bnd_tb +test="$name" +period_ns="$period" > "$log" 2>&1
    verdict=$(grep '^BENCH' "$log" | tail -1)
    if [ -z "$verdict" ]; then
        echo "repairs-bench-case: FAIL +test=$name ended with no BENCH line"
        exit 1
    fi
    echo "repairs-bench-case: release 1.6 RTL, +test=$name: $verdict"
    [ -z "$reason" ] && continue
    case $verdict in
        "BENCH FAIL"*)
            if ! grep -Eq "$reason" "$log"; then
                echo "repairs-bench-case: FAIL +test=$name fails, but not on the repaired rule"
                failed=1
            fi ;;
        *)
            echo "repairs-bench-case: FAIL +test=$name passes on release 1.6's RTL"
            failed=1 ;;
    esac
done

if [ "$failed" -ne 0 ]; then
    exit 1
fi
echo "repairs-bench-case: PASS the bench of the repairs fails mergeframes, lateframes and resetsweep on release 1.6's RTL at $period ns"
