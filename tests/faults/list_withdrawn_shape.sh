#!/usr/bin/env bash
# deliberate test bug: the kit's LEF list names the withdrawn SRAM shape again, as a technology
# set-up that missed the shape would leave it.
set -euo pipefail

list=${1:-build/kit/sram_lef.txt}
lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
test -f "$lef"
test -f "$list"

{ cat "$list"; echo "$lef"; } | LC_ALL=C sort -o "$list"
