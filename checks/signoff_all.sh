#!/bin/bash
# full sign-off of both levels and the project's own checks, on layouts already built by make
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_all
mkdir -p "$out"
cores=${SIGNOFF_CORES:-8}

# Under make -n, whose flags lead MAKEFLAGS, each step only says whether it would run.
flags=${MAKEFLAGS:-}
flags=${flags%% *}
dry=0
[[ $flags != -* && $flags == *n* ]] && dry=1

# A step is kept while its inputs, its command and the stages that it reads are those of its
# last run that ended with status 0.
# Steps named on the command line run alone, so that make can start them as soon as their
# layouts exist.
all_steps=(signoff_ifp_port signoff_oita_ifp four_state mux_pulse scan_shift_ifp_port scan_shift_oita_ifp flat_timing targets)
chosen=("${@:-${all_steps[@]}}")
for name in "${chosen[@]}"; do
  [[ " ${all_steps[*]} " == *" $name "* ]] || { echo "signoff_all: no step $name"; exit 2; }
done

# step NAME [--input FILE...] [--after STAGE...] [--output FILE...] -- COMMAND
step() {
  local name=$1
  shift
  [[ " ${chosen[*]} " == *" $name "* ]] || return 0
  python3 flow/stage.py "$name" --tool signoff iverilog verilator --log "$out/$name.log" "$@"
  local status=$?
  ((dry)) || echo $status > "$out/$name.status"
}

# what sign-off judges besides the layouts
judged=(design.json designs rtl constraints tb tests/cases signoff/pending runs/signoff.csv)

# the partition first: the top's levels check reads its report
step signoff_ifp_port --after ifp_port.eco --input "${judged[@]}" signoff/ifp_port{,.limits}.toml \
  --output build/signoff/ifp_port/report.json \
  -- signoff run signoff/ifp_port.toml -j "$cores" --out build/signoff/ifp_port
step signoff_oita_ifp --after oita_ifp.eco ifp_port.views signoff_ifp_port \
  --input "${judged[@]}" signoff/oita_ifp{,.limits}.toml --output build/signoff/oita_ifp/report.json \
  -- signoff run signoff/oita_ifp.toml -j "$cores" --out build/signoff/oita_ifp

step four_state --input rtl tb/models checks/four_state.sh checks/four_state_tb.sv -- checks/four_state.sh
step mux_pulse --input rtl/core_clock_mux.sv tb/models checks/mux_pulse.sh checks/clock_mux_pulse_tb.sv \
  -- checks/mux_pulse.sh
step scan_shift_ifp_port --after ifp_port.eco --input checks/scan_shift.sh checks/scan_shift_tb.sv \
  -- checks/scan_shift.sh ifp_port
step scan_shift_oita_ifp --after oita_ifp.eco ifp_port.eco --input checks/scan_shift.sh checks/scan_shift_tb.sv tb/models \
  -- checks/scan_shift.sh oita_ifp
step flat_timing --after signoff_ifp_port signoff_oita_ifp --input checks/flat_timing.sh checks/flat_timing.tcl checks/reset_bypass.sh rtl/reset_sync.sv constraints \
  --output build/checks/flat_timing/flat_timing.txt -- checks/flat_timing.sh
step targets --after signoff_ifp_port signoff_oita_ifp flat_timing --input checks/targets.py signoff \
  -- openroad -python -exit checks/targets.py

((dry)) && exit 0

passed=0
failed=0
for name in "${chosen[@]}"; do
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
