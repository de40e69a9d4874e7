#!/bin/sh
#------------------------------------------------------------------------------
# run.sh
# Bench run reset_crossing, outside the sign-off's runs
#------------------------------------------------------------------------------

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/reset_crossing}
design=$root/designs/cre_top.json
config=$root/signoff/cre_top.toml
cell=$root/tests/reset_crossing/icg_cell.sv

fail() {
  echo "RESET-CROSSING FAIL: $*"
  exit 1
}

# Tools and inputs
for tool in verilator python3 make; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for kind in stim expect vectors; do
  [ -f "$root/tests/cases/reset_crossing_$kind.hex" ] || fail "missing tests/cases/reset_crossing_$kind.hex"
done
mkdir -p "$build" || fail "cannot create $build"

# Source list
# The RTL and the bench come from the design file and the macro models from
# the sign-off configuration, so the sources are those of the sign-off's runs.
python3 - "$root" "$design" "$config" > "$build/files.txt" 2> "$build/files.err" << 'PYTHON' \
  || fail "source list not built, $(tail -n 1 "$build/files.err")"
import json
import os
import sys
import tomllib

root, design, config = sys.argv[1:4]
with open(design) as handle:
    data = json.load(handle)
with open(config, "rb") as handle:
    models = [path for macro in tomllib.load(handle).get("macro", []) for path in macro.get("model", [])]
if not models:
    sys.exit("no macro models in " + config)
for path in models + data["files"] + data["bench"]["files"]:
    path = os.path.join(root, path)
    if not os.path.isfile(path):
        sys.exit("missing " + path)
    print(path)
PYTHON

# Build
cd "$root" || fail "cannot enter $root"
# shellcheck disable=SC2046
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module cre_top_tb -j 4 \
  --Mdir "$build/obj" -o bench "$cell" $(cat "$build/files.txt") > "$build/build.log" 2>&1 \
  || { tail -n 20 "$build/build.log"; fail "build error, see $build/build.log"; }

# Run
"$build/obj/bench" +test=reset_crossing +period_ns=1.0 > "$build/sim.log" 2>&1
status=$?
grep -v '^- ' "$build/sim.log" | tail -n 12
[ "$status" -eq 0 ] || fail "bench exit status $status"
grep -q 'BENCH FAIL' "$build/sim.log" && fail "see $build/sim.log"
grep -v '^- ' "$build/sim.log" | tail -n 1 | grep -q '^BENCH PASS$' || fail "no pass line in $build/sim.log"
exit 0
