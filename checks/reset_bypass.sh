#!/usr/bin/env bash
# In test mode the reset synchronizer's output must equal its input whatever its flops hold,
# since the partition's shift constraints and flat timing give the synchronizer flops no removal
# check for that reason.
set -uo pipefail
cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
source=${1:-rtl/reset_sync.sv}

fail() {
  echo "RESET BYPASS FAIL: $1"
  exit 1
}

command -v yosys > /dev/null || fail "yosys is not on PATH"
[[ -f $source ]] || fail "no file $source"
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=""
for library in asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
  asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz; do
  [[ -f $nldm/$library ]] || fail "no library $nldm/$library"
  libraries="$libraries read_liberty -ignore_miss_func $nldm/$library;"
done

# Two steps from a free state cover every flop state, and the proof must hold at both.
log=$(mktemp)
yosys -q -p "$libraries read_slang $source; hierarchy -top reset_sync; flatten; proc; async2sync; opt_clean;
  sat -seq 2 -set test_mode 1 -prove rst_n rst_n_in -verify" > "$log" 2>&1
status=$?
if [[ $status -ne 0 ]]; then
  tail -5 "$log"
  rm -f "$log"
  fail "rst_n does not follow rst_n_in in test mode in $source"
fi
rm -f "$log"
echo "RESET BYPASS PASS: rst_n follows rst_n_in in test mode in $source"
