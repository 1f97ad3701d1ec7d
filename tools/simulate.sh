#!/usr/bin/env bash
# Four-state simulation of a file list from X, zero delay.
set -euo pipefail
files=${1:?usage: tools/simulate.sh FILE_LIST TOP [PLUSARGS]}
top=${2:?usage: tools/simulate.sh FILE_LIST TOP [PLUSARGS]}
shift 2
exec poppy sim -f "$files" --top "$top" -nospecify --seed 1 "$@"
