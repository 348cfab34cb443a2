#!/bin/bash
# Tests the project's reading of sign-off configurations (checks/signoff_config.py and the
# targets script's database lookup): both levels' configurations give the database that
# sign-off judges, the planted nested case resolves through two includes and an override,
# and each planted bad case is refused. Any other outcome, a missing tool included, fails.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/checks/signoff_config
failed=0

for tool in python3 openroad; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  $tool is not on PATH"
    exit 1
  fi
done

# expect NAME WANTED COMMAND...: the command exits 0 and prints exactly WANTED
expect() {
  local name=$1 wanted=$2
  shift 2
  local got
  got=$("$@" 2>&1)
  local status=$?
  if [ $status -eq 0 ] && [ "$got" = "$wanted" ]; then
    echo "pass  $name"
  else
    echo "FAIL  $name: exit $status, printed '$got', wanted '$wanted'"
    failed=$((failed + 1))
  fi
}

# refuse NAME REASON COMMAND...: the command exits 1 and its message holds REASON
refuse() {
  local name=$1 reason=$2
  shift 2
  local got
  got=$("$@" 2>&1)
  local status=$?
  if [ $status -eq 1 ] && grep -qF -- "$reason" <<< "$got"; then
    echo "pass  $name refused: $got"
  else
    echo "FAIL  $name: exit $status, printed '$got', wanted exit 1 and '$reason'"
    failed=$((failed + 1))
  fi
}

reader=(python3 checks/signoff_config.py)

expect "top database" build/flow/oita_ifp/results/asap7/oita_ifp/eco/6_final.odb \
  "${reader[@]}" signoff/oita_ifp.toml files.odb
expect "top database, 10G power run" build/flow/oita_ifp/results/asap7/oita_ifp/eco/6_final.odb \
  "${reader[@]}" signoff/oita_ifp_10g.toml files.odb
expect "top database ahead of the ECO passes" build/flow/oita_ifp/results/asap7/oita_ifp/base/6_final.odb \
  "${reader[@]}" signoff/oita_ifp.toml files.odb -D stage=base
expect "partition database" build/flow/ifp_port/results/asap7/ifp_port/eco/6_final.odb \
  "${reader[@]}" signoff/ifp_port.toml files.odb

# the targets script's own lookup, as make signoff runs it
expect "targets script databases" \
  "$(printf '%s\n' "ifp_port build/flow/ifp_port/results/asap7/ifp_port/eco/6_final.odb" \
    "oita_ifp build/flow/oita_ifp/results/asap7/oita_ifp/eco/6_final.odb")" \
  bash -c "openroad -python -exit checks/targets.py --paths 2> /dev/null | grep -E '^(ifp_port|oita_ifp) '"

expect "nested includes" build/planted/eco/6_final.odb "${reader[@]}" $cases/nested.toml files.odb
expect "nested includes, override" build/planted/base/6_final.odb \
  "${reader[@]}" $cases/nested.toml files.odb -D stage=base

refuse "key set twice" "files.odb is set again" "${reader[@]}" $cases/twice.toml files.odb
refuse "missing include" "absent.toml" "${reader[@]}" $cases/missing_include.toml files.odb
refuse "unknown variable" '$variant' "${reader[@]}" $cases/unknown_variable.toml files.odb
refuse "include loop" "include loop" "${reader[@]}" $cases/loop_a.toml files.odb
refuse "missing key" "no files.gds" "${reader[@]}" $cases/nested.toml files.gds

if [ $failed -ne 0 ]; then
  echo "SIGNOFF CONFIG TEST FAIL: $failed failed"
  exit 1
fi
echo "SIGNOFF CONFIG TEST PASS"
