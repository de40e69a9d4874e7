#!/bin/sh
#------------------------------------------------------------------------------
# run.sh
# Four-state simulation of cre_top in Icarus
#------------------------------------------------------------------------------

# Each argument replaces the RTL file of the same name, for example a copy
# with the reset of one register taken out.

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/four_state}
design=$root/designs/cre_top.json
config=$root/signoff/cre_top.toml
bench=$root/tests/four_state/cre_top_four_state_tb.sv

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

# Tools and kit
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "missing $cells"
[ -f "$bench" ] || fail "missing $bench"
mkdir -p "$build" || fail "cannot create $build"

# Source list
# The RTL comes from the design file and the macro models from the sign-off
# configuration, so the list is the one that sign-off simulates.
python3 - "$root" "$design" "$config" "$@" > "$build/files.txt" 2> "$build/files.err" << 'EOF' \
  || fail "source list not built, $(tail -n 1 "$build/files.err")"
import json
import os
import sys
import tomllib

root, design, config = sys.argv[1:4]
replacements = {os.path.basename(path): os.path.abspath(path) for path in sys.argv[4:]}

with open(design) as handle:
    files = [os.path.join(root, path) for path in json.load(handle)["files"]]
with open(config, "rb") as handle:
    models = [os.path.join(root, path) for macro in tomllib.load(handle).get("macro", []) for path in macro.get("model", [])]
if not models:
    sys.exit("no macro models in " + config)

names = [os.path.basename(path) for path in files]
for name in replacements:
    if name not in names:
        sys.exit("no RTL file named " + name)
files = [replacements.get(os.path.basename(path), path) for path in files]

for path in files[:1] + models + files[1:]:
    if not os.path.isfile(path):
        sys.exit("missing " + path)
    print(path)
EOF

# Compile
# The package comes first and the bench second, so that its timescale holds
# for the RTL, which has none of its own. Icarus cannot evaluate concurrent
# assertions, so it skips them, and the Verilator bench runs check them. The
# kit model's ifnone paths give warnings only.
package=$(head -n 1 "$build/files.txt")
rest=$(tail -n +2 "$build/files.txt")
# shellcheck disable=SC2086
iverilog -g2012 -gsupported-assertions -o "$build/cre_top_four_state_tb.vvp" -s cre_top_four_state_tb \
  "$package" "$bench" $rest "$cells" > "$build/compile.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$build/compile.log" | tail -n 20; fail "compile error, see $build/compile.log"; }

# Run
vvp -n "$build/cre_top_four_state_tb.vvp" > "$build/sim.log" 2>&1
status=$?
grep -v -e '^VCD info' -e '\$finish called' "$build/sim.log" > "$build/result.log"
tail -n 12 "$build/result.log"
[ "$status" -eq 0 ] || fail "vvp exit status $status"
grep -q 'FAIL' "$build/result.log" && fail "see $build/sim.log"
tail -n 1 "$build/result.log" | grep -q '^FOUR-STATE PASS$' || fail "no pass line in $build/sim.log"
exit 0
