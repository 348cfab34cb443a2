#!/bin/bash
# clock-mux pulse test: 1,000 switches each way, then the checker's own self-test
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/mux_pulse
mkdir -p "$work"

iverilog -g2012 -o "$work/mux_tb" "$root/checks/clock_mux_pulse_tb.sv" "$root/rtl/core_clock_mux.sv" "$root"/tb/models/*_ASAP7_75t_R.v
vvp -n "$work/mux_tb" +seed=7 > "$work/clean.log"
vvp -n "$work/mux_tb" +seed=7 +short_phase=1 > "$work/short_phase.log"
tail -3 "$work/clean.log"

if ! grep -q "^MUX PASS$" "$work/clean.log"; then
  echo "mux pulse test failed"
  exit 1
fi

# a cut phase on the selected source must be caught
if ! grep -q "^MUX FAIL pulse shorter" "$work/short_phase.log"; then
  echo "mux pulse checker did not catch a shortened phase"
  exit 1
fi
echo "mux pulse test passed, and caught the shortened phase"
