#!/bin/sh
#------------------------------------------------------------------------------
# run.sh
# Builds and runs the ingress and match unit bench
#------------------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/match_unit}
mkdir -p "$build"

command -v verilator > /dev/null

verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-TIMESCALEMOD \
  --Mdir "$build/obj" --top-module match_tb -o match_tb \
  "$root/rtl/cre_pkg.sv" \
  "$root/rtl/models/fakeregfile_128x64.sv" \
  "$root/rtl/cre_reset.sv" \
  "$root/rtl/cre_ingress_queue.sv" \
  "$root/rtl/cre_job_table.sv" \
  "$root/rtl/cre_state_ram.sv" \
  "$root/rtl/cre_match.sv" \
  "$root/rtl/cre_result_alloc.sv" \
  "$root/rtl/cre_completion_queue.sv" \
  "$root/tests/units/match/match_tb.sv" > "$build/build.log" 2>&1 || { tail -n 40 "$build/build.log"; exit 1; }

"$build/obj/match_tb" "$@" | tee "$build/match_tb.log"

grep -q '^BENCH PASS$' "$build/match_tb.log"
! grep -q -e '^BENCH FAIL' -e '^ERROR' -e '%Error' "$build/match_tb.log"
