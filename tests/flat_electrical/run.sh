#!/bin/bash
#-------------------------------------------------------------------------------
# run.sh
# Flat electrical check on short, long and tightened cases
#-------------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/flat_electrical}

fail() {
  echo "FLAT ELECTRICAL TEST FAIL: $*"
  exit 1
}

command -v sta > /dev/null || fail "sta not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p "$build" || fail "cannot create $build"

# run_case NAME PART_SPEF [VARIABLE=VALUE ...], leaving its exit status in status
run_case() {
  local name=$1 spef=$2
  shift 2
  env CASE_OUT="$build/$name" CASE_PART_SPEF="$spef" "$@" \
    sta -no_splash -exit "$root/tests/flat_electrical/flat_electrical_test.tcl" > "$build/$name.log" 2>&1
  status=$?
  grep -e '^FAIL' -e '^ELECTRICAL' "$build/$name.log" | sed "s/^/$name: /"
}

# Short wires in both parts stay within every limit.
run_case short flat_electrical_part.spef
[ "$status" -eq 0 ] || fail "short case exit status $status, see $build/short.log"
grep -q '^ELECTRICAL PASS$' "$build/short.log" || fail "no pass line in $build/short.log"

# The part's own 1 kOhm and 40 fF input wire takes the hold cells' input slew
# over 320 ps, which only the part's SPEF shows.
run_case long flat_electrical_part_long.spef
[ "$status" -eq 1 ] || fail "long case exit status $status, not 1, see $build/long.log"
for pin in u_part0/hold/A u_part1/hold/A drive/Y; do
  grep -q "^$pin .*320.0" "$build/long.log" || fail "long case does not list $pin, see $build/long.log"
done
grep -q '^FAIL  max slew over the limit at 3 pins' "$build/long.log" || fail "long case slew count, see $build/long.log"

# Tightened limits fail all three checks on the short case.
run_case tight flat_electrical_part.spef FLAT_MAX_SLEW_PS=20 FLAT_MAX_CAP_FF=5 FLAT_MAX_FANOUT=1
[ "$status" -eq 1 ] || fail "tight case exit status $status, not 1, see $build/tight.log"
for check in slew capacitance fanout; do
  grep -q "^FAIL  max $check over the limit" "$build/tight.log" || fail "tight case passes max $check, see $build/tight.log"
done

echo "FLAT ELECTRICAL TEST PASS"
