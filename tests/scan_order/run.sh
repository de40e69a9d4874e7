#!/bin/bash
#-------------------------------------------------------------------------------
# run.sh
# Scan order by leaf on a four-flop chain
#-------------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/scan_order}
log=$build/scan_order.log

fail() {
  echo "SCAN ORDER FAIL: $*"
  exit 1
}

command -v openroad > /dev/null || fail "openroad not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p "$build" || fail "cannot create $build"

status=0
openroad -threads 1 -exit -no_init "$root/tests/scan_order/scan_order_test.tcl" > "$log" 2>&1 || status=$?
grep '^scan_order:' "$log" || true
if [ "$status" -ne 0 ]; then
  tail -n 12 "$log"
  fail "openroad exit status $status, see $log"
fi
[ "$(grep -c '^scan_order: good case reordered' "$log")" -eq 1 ] || fail "no good case result in $log"
[ "$(grep -c '^scan_order: bad case stopped' "$log")" -eq 1 ] || fail "no bad case result in $log"
if grep -q '^scan_order: FAIL' "$log"; then
  fail "see $log"
fi
echo "SCAN ORDER PASS"
