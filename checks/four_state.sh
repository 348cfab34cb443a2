#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

usage() {
  echo "usage: $0 [--replace FILE]... [--rtl DIR] [--out DIR]" >&2
  exit 2
}

rtl=$root/rtl
out=$root/build/checks/four_state
replacements=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --replace) replacements+=("$(realpath "$2")"); shift 2 ;;
    --rtl) rtl=$(realpath "$2"); shift 2 ;;
    --out) out=$(realpath -m "$2"); shift 2 ;;
    *) usage ;;
  esac
done
rm -rf "$out"
mkdir -p "$out"

# sources, the package first
# A replacement takes the place of the RTL file of the same name.
[[ -f $rtl/ifp_pkg.sv ]] || { echo "FOUR-STATE FAIL: no $rtl/ifp_pkg.sv"; exit 1; }
sources=("$rtl/ifp_pkg.sv")
for file in "$rtl"/*.sv; do
  [[ $(basename "$file") == ifp_pkg.sv ]] && continue
  sources+=("$file")
done
for replacement in "${replacements[@]}"; do
  found=0
  for index in "${!sources[@]}"; do
    if [[ $(basename "${sources[$index]}") == $(basename "$replacement") ]]; then
      sources[$index]=$replacement
      found=1
    fi
  done
  ((found)) || { echo "FOUR-STATE FAIL: $replacement replaces no RTL file"; exit 1; }
  echo "replaced by $replacement"
done
models=("$root"/tb/models/*.v)
[[ -f ${models[0]} ]] || { echo "FOUR-STATE FAIL: no models in tb/models"; exit 1; }

# build
if ! iverilog -g2012 -s four_state_tb -o "$out/sim" "${sources[@]}" "${models[@]}" \
  "$root/checks/four_state_tb.sv" > "$out/build.log" 2>&1; then
  grep -E ": error: |syntax error|error\(s\)|assert" "$out/build.log" | sed "s|$root/||" |
    sort -t: -k1,1 -k2,2n -k3 | uniq -c | head -60 || true
  echo "FOUR-STATE FAIL: Icarus cannot build the design, see $out/build.log"
  exit 1
fi

# simulation
timeout 900 vvp -n "$out/sim" > "$out/sim.log" 2>&1 || true
grep -v "^VCD\|^WARNING" "$out/sim.log" | tail -12
if grep -q "^FOUR-STATE PASS$" "$out/sim.log" && ! grep -q "FOUR-STATE FAIL" "$out/sim.log"; then
  echo "four-state check passed"
  exit 0
fi
echo "four-state check failed, see $out/sim.log"
exit 1
