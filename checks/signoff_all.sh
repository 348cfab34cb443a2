#!/bin/bash
# full sign-off of both levels and the project's own checks, on layouts already built by make
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_all
mkdir -p "$out"
cores=${SIGNOFF_CORES:-8}

step() {
  local name=$1
  shift
  "$@" > "$out/$name.log" 2>&1
  echo $? > "$out/$name.status"
}

# the partition first: the top's levels check reads its report
step signoff_ifp_port signoff run signoff/ifp_port.toml -j "$cores" --out build/signoff/ifp_port
step signoff_oita_ifp signoff run signoff/oita_ifp.toml -j "$cores" --out build/signoff/oita_ifp

step four_state checks/four_state.sh
step mux_pulse checks/mux_pulse.sh
step scan_shift_ifp_port checks/scan_shift.sh ifp_port
step scan_shift_oita_ifp checks/scan_shift.sh oita_ifp
step flat_timing checks/flat_timing.sh
step targets openroad -python -exit checks/targets.py

passed=0
failed=0
for name in signoff_ifp_port signoff_oita_ifp four_state mux_pulse scan_shift_ifp_port scan_shift_oita_ifp flat_timing targets; do
  status=$(cat "$out/$name.status" 2>/dev/null || echo missing)
  verdict=$(grep -h "^SIGNOFF " "$out/$name.log" 2>/dev/null | tail -1)
  if [ "$status" = 0 ] && ! grep -q "^SIGNOFF OPEN" <<< "$verdict"; then
    passed=$((passed + 1))
    echo "pass  $name  $verdict"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  $verdict (log: $out/$name.log)"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
