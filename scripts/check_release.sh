#!/usr/bin/env bash
set -u

withdrawn=RM_IHPSG13_2P_1024x32_c2_bm_bist

if [ $# -eq 0 ]; then
    echo "check_release: no files given" >&2
    exit 1
fi

failed=0
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "check_release: FAIL $file is missing"
        failed=1
        continue
    fi
    case "$file" in
        *.gz) count=$(zcat "$file" | grep -a -c "$withdrawn") ;;
        *) count=$(grep -a -c "$withdrawn" "$file") ;;
    esac
    if [ "$count" -gt 0 ]; then
        echo "check_release: FAIL $file names $withdrawn on $count lines"
        failed=1
    else
        echo "check_release: ok $file"
    fi
done
exit $failed
