#!/usr/bin/env bash
# usage: tools/simulate.sh FILELIST TOP [PLUSARGS...]
set -euo pipefail

files=$1
top=$2
shift 2

defines=()
for name in ${RTL_DEFINES:-}; do
  defines+=("+define+$name")
done

exec poppy sim --threads "${TOOL_THREADS:-4}" -f "$files" +define+FUNCTIONAL "${defines[@]}" --timescale 1ns/1ps \
  --top "$top" --seed 1 "$@"
