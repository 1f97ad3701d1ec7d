#!/usr/bin/env bash
set -euo pipefail

out=${1:?usage: flow/kit.sh OUT_DIR}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram
withdrawn=RM_IHPSG13_2P_1024x32_c2_bm_bist

mkdir -p "$out"

# VIEW LISTS
write_list() {
    local name=$1 pattern=$2
    local all kept
    all=$(find "$sram" -path "$pattern" -type f | LC_ALL=C sort)
    kept=$(grep -v "/${withdrawn}[_.]" <<<"$all" || true)
    if [ "$(wc -l <<<"$all")" -ne "$(( $(wc -l <<<"$kept") + 1 ))" ]; then
        echo "kit: expected exactly one $withdrawn file among $pattern" >&2
        exit 1
    fi
    printf '%s\n' "$kept" >"$out/$name.tmp"
    mv "$out/$name.tmp" "$out/$name"
}

write_list sram_lef.txt "$sram/lef/*.lef"
write_list sram_gds.txt "$sram/gds/*.gds"
write_list sram_lib_slow.txt "$sram/lib/*_slow_1p08V_125C.lib"
write_list sram_lib_typ.txt "$sram/lib/*_typ_1p20V_25C.lib"
write_list sram_lib_fast.txt "$sram/lib/*_fast_1p32V_m55C.lib"
write_list sram_verilog.txt "$sram/verilog/RM_IHPSG13_*_c[0-9]*.v"

# The shape models instantiate the behavioural cores, which carry no shape name.
find "$sram/verilog" -name 'RM_IHPSG13_*_core_*.v' -type f | LC_ALL=C sort >>"$out/sram_verilog.txt"

if grep -h "$withdrawn" "$out"/sram_*.txt; then
    echo "kit: $withdrawn is still listed" >&2
    exit 1
fi
wc -l "$out"/sram_*.txt
