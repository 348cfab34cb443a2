#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

handoff=${1:-build/handoff}
modes="func_25g func_10g scan_shift"
corners="slow typ fast"

expected=0
missing=0
for level in ifp_port oita_ifp; do
  files=()
  for suffix in .odb .gds .v .spef .lef; do
    files+=("$level$suffix")
  done
  for mode in $modes; do
    files+=("${level}_$mode.sdc")
    for corner in $corners; do
      files+=("${level}_${mode}_$corner.lib")
    done
  done

  for file in "${files[@]}"; do
    path=$handoff/$level/$file
    expected=$((expected + 1))
    if [[ -s $path ]]; then
      printf "%12d  %s\n" "$(stat -c %s "$path")" "$path"
    elif [[ -e $path ]]; then
      printf "%12s  %s\n" empty "$path"
      missing=$((missing + 1))
    else
      printf "%12s  %s\n" missing "$path"
      missing=$((missing + 1))
    fi
  done
done

if ((missing)); then
  echo "HANDOFF FAIL: $missing of $expected views missing or empty in $handoff"
  exit 1
fi
echo "HANDOFF PASS: $expected views in $handoff"
