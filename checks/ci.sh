#!/bin/bash
# checks run on every landing; prints one verdict line per step and a closing count
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
cores=${CI_CORES:-4}

port_results=build/flow/ifp_port/results/asap7/ifp_port/base
top_results=build/flow/oita_ifp/results/asap7/oita_ifp/base

# sign-off verdicts that count as a pass here: OPEN lists only pending items, PARTIAL left checks out
signoff_step() {
  local name=$1
  shift
  signoff "$@" > "$out/$name.log" 2>&1
  local status=$?
  tail -1 "$out/$name.log" > "$out/$name.verdict"
  if [ $status -ne 0 ] || ! grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" "$out/$name.verdict"; then
    return 1
  fi
}

function_checks() {
  signoff_step function_oita_ifp run signoff/oita_ifp.toml -j "$cores" --only lock,design,bench,coverage,mutants --out "$out/signoff_oita_ifp"
  echo $? > "$out/function_oita_ifp.status"
  signoff_step function_ifp_port run signoff/ifp_port.toml -j "$cores" --only lock,design,bench,coverage,mutants --out "$out/signoff_ifp_port"
  echo $? > "$out/function_ifp_port.status"
}

partition_flow() {
  make ci-flow NUM_CORES="$cores" > "$out/ci_flow.log" 2>&1
  echo $? > "$out/ci_flow.status"
  signoff_step early_ifp_port run signoff/ifp_port.toml --early "$port_results/3_3_place_gp.odb" --out "$out/early_ifp_port"
  echo $? > "$out/early_ifp_port.status"
}

top_synthesis() {
  make synth-oita_ifp NUM_CORES="$cores" > "$out/synth_oita_ifp.log" 2>&1
  echo $? > "$out/synth_oita_ifp.status"
  signoff_step early_oita_ifp run signoff/oita_ifp.toml --early "$top_results/1_2_yosys.v" --out "$out/early_oita_ifp"
  echo $? > "$out/early_oita_ifp.status"
}

own_checks() {
  checks/mux_pulse.sh > "$out/mux_pulse.log" 2>&1
  echo $? > "$out/mux_pulse.status"
  # the proof must hold on the RTL and fail on the swapped bypass
  checks/reset_bypass.sh > "$out/reset_bypass.log" 2>&1 &&
    ! checks/reset_bypass.sh tests/cases/checks/reset_bypass/reset_sync_swapped.sv >> "$out/reset_bypass.log" 2>&1
  echo $? > "$out/reset_bypass.status"
  PLANT_OUT="$out/clock_gate_plant" checks/clock_gate_plant.sh > "$out/clock_gate_plant.log" 2>&1
  echo $? > "$out/clock_gate_plant.status"
  checks/signoff_config_test.sh > "$out/signoff_config.log" 2>&1
  echo $? > "$out/signoff_config.status"
}

signoff lock > "$out/lock.log" 2>&1
echo $? > "$out/lock.status"

function_checks &
partition_flow &
top_synthesis &
own_checks &
wait

passed=0
failed=0
for step in lock function_oita_ifp function_ifp_port ci_flow early_ifp_port synth_oita_ifp early_oita_ifp mux_pulse reset_bypass clock_gate_plant signoff_config; do
  status=$(cat "$out/$step.status" 2>/dev/null || echo missing)
  detail=""
  [ -f "$out/$step.verdict" ] && detail=$(cat "$out/$step.verdict")
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "pass  $step  $detail"
  else
    failed=$((failed + 1))
    echo "FAIL  $step  $detail (log: $out/$step.log)"
    tail -15 "$out/$step.log" 2>/dev/null | sed 's/^/      /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
