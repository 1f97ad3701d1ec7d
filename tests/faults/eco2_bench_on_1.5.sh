#!/usr/bin/env bash
# The release 1.6 bench and model against release 1.5's RTL: every bench run is made, and at least one
# must fail, or the bench does not see the change.
#
#   tests/faults/eco2_bench_on_1.5.sh DESIGN_JSON WORK SIMULATOR CELL_MODELS SRAM_VERILOG_LIST PATCH...
set -u
design=$1
work=$2
simulator=$3
cells=$4
sram_list=$5
shift 5

rm -rf "$work"
mkdir -p "$work/src"
cp -r rtl model tb "$design" "$work/src/"
for patch in "$@"; do
    case $patch in */rtl.patch) continue ;; esac
    patch -p1 -s -d "$work/src" < "$patch" || { echo "eco2-bench-case: FAIL $patch does not apply"; exit 1; }
done

json=$work/src/$(basename "$design")
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$json") || exit 1
{
    echo "$cells/sg13g2_stdcell.v"
    echo "$cells/sg13g2_udp.v"
    cat "$sram_list"
    python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print('\n'.join(sys.argv[2] + '/' + f for f in d['files'] + d['bench']['files']))" "$json" "$work/src"
} > "$work/files.f" || exit 1
python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$json" > "$work/runs.txt" || exit 1

# Every run must end with a BENCH line; a crash or a missing line fails the case.
failed=0
runs=0
while read -r args; do
    tag=$(echo "$args" | tr -d '+' | tr ' =' '_-')
    $simulator "$work/files.f" bnd_tb $args +period_ns="$period" > "$work/$tag.log" 2>&1
    verdict=$(grep '^BENCH' "$work/$tag.log" | tail -1)
    if [ -z "$verdict" ]; then
        echo "eco2-bench-case: FAIL $args ended with no BENCH line"
        exit 1
    fi
    echo "eco2-bench-case: release 1.5 RTL, $args: $verdict"
    runs=$((runs + 1))
    case $verdict in "BENCH PASS"*) ;; *) failed=$((failed + 1)) ;; esac
done < "$work/runs.txt"

if [ "$failed" -eq 0 ]; then
    echo "eco2-bench-case: FAIL the release 1.6 bench passes all $runs runs on release 1.5's RTL"
    exit 1
fi
echo "eco2-bench-case: PASS the release 1.6 bench fails $failed of $runs runs on release 1.5's RTL at $period ns"
