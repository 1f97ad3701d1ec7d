#!/usr/bin/env bash
# The kit's antenna deck, made stricter: a gate counts as protected only by a diode on its own net at
# the layer where the ratio is taken, so a driver that only a higher metal joins no longer hides it.
# The deck is the kit's, changed at run time by the three substitutions below; nothing is copied into
# the project. Markers are counted by rule from the report.
#
#   scripts/antenna_strict.sh GDS TOPCELL OUT
set -u
gds=${1:?usage: GDS TOPCELL OUT}
top=${2:?usage: GDS TOPCELL OUT}
out=${3:?usage: GDS TOPCELL OUT}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

for file in "$gds" "$decks/antenna.drc"; do
    if [ ! -f "$file" ]; then echo "antenna_strict: FAIL $file is missing"; exit 1; fi
done
mkdir -p "$out"
out=$(realpath "$out")
deck=$out/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck"
changed=$(diff "$decks/antenna.drc" "$deck" | grep -c '^>')
if [ "$changed" -ne 4 ]; then
    echo "antenna_strict: FAIL the deck took $changed of the 4 changed lines; the kit's deck has moved"
    exit 1
fi

start=$(date +%s)
klayout -b -r "$deck" -rd input="$(realpath "$gds")" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    > "$out/antenna.log" 2>&1
status=$?
echo "antenna_strict: klayout exit $status after $(( $(date +%s) - start )) s"
if [ $status -ne 0 ] || [ ! -s "$out/antenna.lyrdb" ]; then
    tail -20 "$out/antenna.log"
    echo "antenna_strict: FAIL no report"
    exit 1
fi
python3 - "$out/antenna.lyrdb" <<'PY'
import collections
import sys
import xml.etree.ElementTree as tree

root = tree.parse(sys.argv[1]).getroot()
rules = [name for name in (category.findtext("name") for category in root.iter("category")) if name]
counts = collections.Counter(item.findtext("category").strip("'") for item in root.iter("item"))
print(f"antenna_strict: {len(rules)} rules, {sum(counts.values())} markers")
for rule in sorted(set(rules) | set(counts)):
    print(f"antenna_strict: {rule:16} {counts.get(rule, 0)}")
sys.exit(1 if sum(counts.values()) else 0)
PY
