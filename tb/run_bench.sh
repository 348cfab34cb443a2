#!/bin/sh
# regenerates tests/cases, builds the top-level bench with Verilator as sign-off does and runs it
# TESTS selects runs, BENCH_OUT the build folder, RANDOM_START=1 starts registers and memories at random
set -e
cd "$(dirname "$0")/.."
out="${BENCH_OUT:-build/bench}"
tests="${TESTS:-workload saturation rate10g contention reset_core reset_rx fdb fill meter_gate config clock_switch queues}"

python3 model/gen_cases.py

mkdir -p "$out"
verilator --cc --main --exe --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT \
  --timescale 1ns/1ps --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --top-module oita_ifp_tb --prefix Vbench -o bench --Mdir "$out/obj" -y tb/models \
  rtl/ifp_pkg.sv $(ls rtl/*.sv | grep -v ifp_pkg.sv) tb/oita_ifp_tb.sv > "$out/build.log" 2>&1 \
  || { grep -m 5 "%Error" "$out/build.log"; exit 1; }
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1 \
  || { tail -5 "$out/build.log"; exit 1; }

start_value=0
[ "${RANDOM_START:-0}" = 1 ] && start_value=2
status=0
total=0
for test in $tests; do
  "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+$start_value +test=$test +period_ns=0.853333 \
    > "$out/$test.log" 2>&1 || true
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$out/$test.log")
  total=$(echo "$total + ${seconds:-0}" | bc)
  verdict=$(grep -m 1 "BENCH FAIL" "$out/$test.log" || grep -m 1 "BENCH PASS" "$out/$test.log" || echo "BENCH FAIL no verdict")
  printf "%-13s %6.2f s  %s\n" "$test" "${seconds:-0}" "$verdict"
  grep "^FIGURE\|^port [0-3]:" "$out/$test.log" | sed 's/^/                        /'
  case "$verdict" in
    "BENCH PASS"*) ;;
    *) status=1 ;;
  esac
done
echo "cpu time of all runs: $total s"
exit $status
