#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD
export TMPDIR=${TMPDIR:-/tmp}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

usage() {
  echo "usage: $0 ifp_port|oita_ifp [--db FILE] [--report FILE] [--partition-db FILE]" \
    "[--partition-report FILE] [--break CHAIN] [--simulator icarus|verilator]" >&2
  exit 2
}

level=${1:-}
shift || usage
case $level in
  ifp_port) bench=scan_shift_port_tb ;;
  oita_ifp) bench=scan_shift_top_tb ;;
  *) usage ;;
esac

# the latest database of a level
latest_db() {
  local results=$root/build/flow/$1/results/asap7/$1/base
  if [[ -f $results/../eco/6_final.odb ]]; then
    echo "$results/../eco/6_final.odb"
    return
  fi
  for stage in 6_final 5_route 4_cts 3_place 3_3_place_gp; do
    if [[ -f $results/$stage.odb ]]; then
      echo "$results/$stage.odb"
      return
    fi
  done
  echo "$results/3_place.odb"
}

db=$(latest_db "$level")
report=$root/build/flow/$level/reports/asap7/$level/base/scan_chains.rpt
partition_db=$(latest_db ifp_port)
partition_report=$root/build/flow/ifp_port/reports/asap7/ifp_port/base/scan_chains.rpt
cut=""

# Icarus keeps X visible, but takes about 36 minutes at the top, where Verilator takes 7
simulator=$([[ $level == ifp_port ]] && echo icarus || echo verilator)
while [[ $# -gt 0 ]]; do
  case $1 in
    --db) db=$(realpath "$2"); shift 2 ;;
    --report) report=$(realpath "$2"); shift 2 ;;
    --partition-db) partition_db=$(realpath "$2"); shift 2 ;;
    --partition-report) partition_report=$(realpath "$2"); shift 2 ;;
    --break) cut=$2; shift 2 ;;
    --simulator) simulator=$2; shift 2 ;;
    *) usage ;;
  esac
done
for file in "$db" "$report"; do
  [[ -f $file ]] || { echo "SCAN SHIFT FAIL: $file is missing"; exit 1; }
done

work=$root/build/scan_shift/$level${cut:+_break$cut}
rm -rf "$work"
mkdir -p "$work"
echo "database $db"
echo "report   $report"

# netlist
cat > "$work/netlist.tcl" <<'EOF'
read_db $::env(SCAN_NETLIST_DB)
set block [ord::get_db_block]

# A broken chain for the check to find: the middle flop of chain SCAN_BREAK takes scan_en on SI.
if {$::env(SCAN_BREAK) ne ""} {
  set members {}
  set stream [open $::env(SCAN_NETLIST_REPORT)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\d+) \d+ (\S+)$} $line -> chain name] && $chain eq $::env(SCAN_BREAK)} {
      lappend members $name
    }
  }
  close $stream
  if {[llength $members] == 0} {
    error "chain $::env(SCAN_BREAK) has no flops of this level"
  }
  set name [lindex $members [expr {[llength $members] / 2}]]
  set inst [$block findInst $name]
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect [[$inst findITerm SE] getNet]
  puts "cut chain $::env(SCAN_BREAK) of [llength $members] flops at $name"
}

# cells without signal pins stay out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
EOF

netlist() {
  SCAN_NETLIST_DB=$1 SCAN_NETLIST_REPORT=$2 SCAN_BREAK=$3 SCAN_NETLIST=$4 \
    openroad -exit -no_splash "$work/netlist.tcl" > "$4.log" 2>&1 ||
    { tail -20 "$4.log"; echo "SCAN SHIFT FAIL: no netlist from $1"; exit 1; }
  grep "^cut chain" "$4.log" || true
}

sources=("$work/$level.v")
netlist "$db" "$report" "$cut" "$work/$level.v"
if [[ $level == oita_ifp ]]; then
  for file in "$partition_db" "$partition_report"; do
    [[ -f $file ]] || { echo "SCAN SHIFT FAIL: $file is missing"; exit 1; }
  done
  echo "partition $partition_db"
  netlist "$partition_db" "$partition_report" "" "$work/ifp_port.v"
  sources+=("$work/ifp_port.v" "$root"/tb/models/fake*.v)
fi

# cell models from Liberty
# read_liberty leaves out the integrated clock gate, so its model is written here.
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
commands=""
for library in "$libraries"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_TT_nldm_*.lib*; do
  commands+="read_liberty -ignore_miss_func $library; "
done
yosys -q -p "$commands write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 ||
  { tail -20 "$work/cells.log"; echo "SCAN SHIFT FAIL: no cell models"; exit 1; }
for cell in $(grep -oh '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "${sources[@]:0:2}" | sort -u); do
  cat <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done > "$work/clock_gates.v"
sources+=("$work/cells.v" "$work/clock_gates.v")

# chain lengths
# A partition chain at the top takes its length from the partition report.
chain_table() {
  awk 'NR > 1 && NF == 0 { exit } NR > 1 { print }' "$1"
}
plusargs=()
while read -r index clock flops inverting wire through; do
  if [[ $clock == partition ]]; then
    chain=${through##*\[}
    chain=${chain%\]}
    read -r _ _ flops inverting _ _ < <(chain_table "$partition_report" | awk -v c="$chain" '$1 == c') || true
  fi
  [[ $flops =~ ^[0-9]+$ ]] || continue
  plusargs+=("+length$index=$flops" "+inverting$index=$([[ $inverting == yes ]] && echo 1 || echo 0)")
done < <(chain_table "$report")
echo "chains ${plusargs[*]}"

# simulation
case $simulator in
  icarus)
    iverilog -g2012 -o "$work/sim" -s "$bench" checks/scan_shift_tb.sv "${sources[@]}" \
      > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "SCAN SHIFT FAIL: build"; exit 1; }
    run=(vvp -n "$work/sim") ;;
  verilator)
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
      -Mdir "$work/obj" -o sim checks/scan_shift_tb.sv "${sources[@]}" \
      > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "SCAN SHIFT FAIL: build"; exit 1; }
    run=("$work/obj/sim") ;;
  *) usage ;;
esac
"${run[@]}" "${plusargs[@]}" > "$work/sim.log" 2>&1 || true
grep "^chain" "$work/sim.log" || true
if grep -q "^SCAN SHIFT PASS" "$work/sim.log" && ! grep -q "SCAN SHIFT FAIL" "$work/sim.log"; then
  echo "SCAN SHIFT PASS $level"
else
  grep -v "^chain" "$work/sim.log" | tail -5
  echo "SCAN SHIFT FAIL $level"
  exit 1
fi
