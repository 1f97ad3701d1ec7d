#!/usr/bin/env bash
# Rebuild a released layout from its own commit, and sign it off with that commit's own 'make signoff'
# or build only the layouts that its checksums name.
#
#   scripts/rebuild_release.sh VERSION COMMIT CHECKSUMS DIR [THREADS] [signoff|layouts]
#
# The repository holding this script is cloned into DIR/src and the release commit checked out, so
# the release's build folder is DIR/src/build and nothing of the current build is read. CHECKSUMS
# is a sha256sum file whose paths count from the release's build folder; every line must match.
# The result is written to DIR/result.txt; the script fails if the commit is missing, if the
# release's sign-off or a layout's build fails, or if any checksum differs. A layout of the 133 MHz
# grade (a path under bnd133/) is built with CONFIG=bnd133.
set -u

if [ $# -lt 4 ]; then
    echo "rebuild_release: usage: VERSION COMMIT CHECKSUMS DIR [THREADS]" >&2
    exit 2
fi
version=$1
commit=$2
checksums=$(realpath "$3")
dir=$4
threads=${5:-8}
mode=${6:-signoff}
case $mode in
    signoff|layouts) ;;
    *) echo "rebuild_release: unknown mode $mode" >&2; exit 2 ;;
esac
root=$(git rev-parse --show-toplevel) || exit 1

if ! git -C "$root" cat-file -e "$commit^{commit}" 2>/dev/null; then
    echo "rebuild_release: FAIL commit $commit of release $version is not in this repository's history"
    exit 1
fi
if [ ! -s "$checksums" ]; then
    echo "rebuild_release: FAIL no checksums in $checksums"
    exit 1
fi

rm -rf "$dir"
mkdir -p "$dir"
dir=$(realpath "$dir")
git clone --quiet --no-hardlinks --no-checkout "$root" "$dir/src" || exit 1
git -C "$dir/src" checkout --quiet --detach "$commit" || exit 1
echo "rebuild_release: release $version at $(git -C "$dir/src" log -1 --format='%h %cd' --date=short) in $dir/src"

start=$(date +%s)
if [ "$mode" = signoff ]; then
    make -C "$dir/src" signoff RUN="rebuild-$version" THREADS="$threads" > "$dir/signoff.log" 2>&1
    signoff_status=$?
else
    signoff_status=0
    : > "$dir/signoff.log"
    for path in $(awk '{print $2}' "$checksums"); do
        case $path in
            bnd133/*) config=(CONFIG=bnd133) ;;
            bnd_eco2/*) config=(CONFIG=bnd_eco2) ;;
            bnd133_eco2/*) config=(CONFIG=bnd133_eco2) ;;
            *) config=() ;;
        esac
        echo "rebuild_release: make build/$path ${config[*]}" >> "$dir/signoff.log"
        make -C "$dir/src" "build/$path" "${config[@]}" THREADS="$threads" >> "$dir/signoff.log" 2>&1 || signoff_status=1
    done
fi
minutes=$(( ($(date +%s) - start + 59) / 60 ))

checks=$(cd "$dir/src/build" && sha256sum --check --strict "$checksums" 2>&1)
checksum_status=$?
{
    echo "release $version, commit $commit, rebuilt in $dir/src/build in $minutes min ($mode)"
    if [ "$mode" = signoff ]; then
        grep -E '^SIGNOFF (PASS|FAIL)' "$dir/signoff.log" || echo "no SIGNOFF line in the log"
        grep -E '^signoff: .* failed$' "$dir/signoff.log"
        echo "make signoff exit status: $signoff_status"
    else
        grep '^rebuild_release: make' "$dir/signoff.log"
        echo "layout builds exit status: $signoff_status"
    fi
    echo "$checks"
    echo "checksum exit status: $checksum_status"
} > "$dir/result.txt"
cat "$dir/result.txt"
if [ "$signoff_status" -ne 0 ] || [ "$checksum_status" -ne 0 ]; then
    echo "rebuild_release: FAIL release $version"
    exit 1
fi
echo "rebuild_release: PASS release $version"
