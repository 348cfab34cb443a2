#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD
export TMPDIR=${TMPDIR:-/tmp}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

usage() {
  echo "usage: $0 [--placed [--port-db FILE] [--top-db FILE]] [--modes LIST] [--corners LIST]" \
    "[--plant FILE] [--out DIR] [--jobs N]" >&2
  exit 2
}

modes="func_25g func_10g scan_shift"
corners="SS FF"
placed=0
declare -A placed_db=(
  [ifp_port]=$root/build/flow/ifp_port/results/asap7/ifp_port/base/3_place.odb
  [oita_ifp]=$root/build/flow/oita_ifp/results/asap7/oita_ifp/base/3_place.odb
)
plant=""
out=$root/build/checks/flat_timing
jobs=3
while [[ $# -gt 0 ]]; do
  case $1 in
    --placed) placed=1; shift ;;
    --port-db) placed_db[ifp_port]=$(realpath -m "$2"); shift 2 ;;
    --top-db) placed_db[oita_ifp]=$(realpath -m "$2"); shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --plant) plant=$(realpath "$2"); shift 2 ;;
    --out) out=$(realpath -m "$2"); shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) usage ;;
  esac
done
rm -rf "$out"
mkdir -p "$out"
[[ -z $plant || -f $plant ]] || { echo "FLAT TIMING FAIL: no file $plant"; exit 1; }

# the receive reset's shift exception, here and in the partition's constraints, rests on this proof
checks/reset_bypass.sh > "$out/reset_bypass.log" 2>&1 ||
  { tail -3 "$out/reset_bypass.log"; echo "FLAT TIMING FAIL: reset bypass proof"; exit 1; }

# libraries
# Every clock gate is held open in shift, and OpenSTA then passes no rising edge through the
# kit's gate, so the copies here drop the condition on its falling-only arc.
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
for corner in $corners; do
  for vt in RVT LVT SLVT; do
    library=$nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    [[ -f $library ]] || { echo "FLAT TIMING FAIL: no library $library"; exit 1; }
    sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' "$library" > "$out/SEQ_${vt}_${corner}.lib"
  done
done

libraries() {
  local corner=$1 vt part
  for vt in RVT LVT SLVT; do
    for part in AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz; do
      echo "$nldm/asap7sc7p5t_$part"
    done
    echo "$out/SEQ_${vt}_${corner}.lib"
  done
  for part in fakeram_256x128 fakeregfile_128x64 fakeram7_2048x39 fakeram7_256x32; do
    echo "$nldm/$part.lib"
  done
}

for corner in $corners; do
  for library in $(libraries "$corner"); do
    [[ -f $library ]] || { echo "FLAT TIMING FAIL: no library $library"; exit 1; }
  done
done

# netlists and parasitics
# Before routing there is no clock tree, so the placed databases are timed with ideal clocks
# and wires estimated from placement.
if ((placed)); then
  clocks=ideal
  cat > "$out/placed.tcl" <<'EOF'
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_db $::env(FLAT_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_STEM).v
estimate_parasitics -placement -spef_file $::env(FLAT_STEM).spef
EOF
  for level in ifp_port oita_ifp; do
    db=${placed_db[$level]}
    [[ -f $db ]] || { echo "FLAT TIMING FAIL: no placed database $db"; exit 1; }
    echo "estimating $level from $db"
    FLOW_HOME=$FLOW_HOME FLAT_DB=$db FLAT_STEM=$out/$level FLAT_LIBS="$(libraries "${corners%% *}")" \
      openroad -no_splash -exit "$out/placed.tcl" > "$out/$level.log" 2>&1 ||
      { tail -5 "$out/$level.log"; echo "FLAT TIMING FAIL: no netlist from $db"; exit 1; }
  done
else
  clocks=propagated
fi

netlist() {
  if ((placed)); then
    echo "$out/$1.v"
  else
    echo "$root/build/signoff/$1/layout/final.v"
  fi
}

parasitics() {
  if ((placed)); then
    echo "$out/$1.spef"
  else
    echo "$root/build/signoff/$1/parasitics/$2.spef"
  fi
}

# one session a mode and corner
session() {
  local mode=$1 corner=$2 role
  role=$([[ $corner == FF ]] && echo fast || echo slow)
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_ROLE=$role FLAT_CLOCKS=$clocks FLAT_OUT=$out \
    FLAT_ROOT=$root FLAT_EXTRA=$plant FLAT_LIBS="$(libraries "$corner")" \
    FLAT_TOP_NETLIST=$(netlist oita_ifp) FLAT_PORT_NETLIST=$(netlist ifp_port) \
    FLAT_TOP_SPEF=$(parasitics oita_ifp "$corner") FLAT_PORT_SPEF=$(parasitics ifp_port "$corner") \
    sta -no_init -no_splash -exit "$root/checks/flat_timing.tcl" > "$out/$mode.$corner.log" 2>&1
}
for mode in $modes; do
  for corner in $corners; do
    while (($(jobs -rp | wc -l) >= jobs)); do
      wait -n || true
    done
    echo "timing $mode at $corner"
    session "$mode" "$corner" &
  done
done
wait || true

# results
verdict=0
: > "$out/flat_timing.txt"
for mode in $modes; do
  for corner in $corners; do
    log=$out/$mode.$corner.log
    grep -h "^FLAT TIMING\|^worst" "$log" || true
    if ! grep -q "^FLAT TIMING PASS" "$log"; then
      verdict=1
    fi
    if [[ ! -f $out/$mode.$corner.txt ]]; then
      grep -q "^FLAT TIMING ERROR" "$log" || tail -5 "$log"
      verdict=1
      continue
    fi
    awk -v m="$mode" -v c="$corner" '{ print m, c, $0 }' "$out/$mode.$corner.txt" >> "$out/flat_timing.txt"
  done
done
column -t "$out/flat_timing.txt" | grep -v " failures \| clocks " || true
if ((verdict)); then
  echo "FLAT TIMING FAIL (clocks $clocks), see $out"
  exit 1
fi
echo "FLAT TIMING PASS (clocks $clocks)"
