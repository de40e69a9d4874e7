#!/bin/sh
#------------------------------------------------------------------------------
# run.sh
# Runs the macro model check in Icarus
#------------------------------------------------------------------------------

# Arguments replace the two models, for example with another model to check.
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/ram_model}
mkdir -p "$build"

if [ $# -eq 0 ]; then
  set -- "$root/rtl/models/fakeram7_64x256.sv" "$root/rtl/models/fakeram_256x64.sv"
fi

iverilog -g2012 -o "$build/ram_model_tb.vvp" "$root/tests/units/ram_model/ram_model_tb.sv" "$@"
vvp -n "$build/ram_model_tb.vvp" | tee "$build/ram_model_tb.log"

tail -n 2 "$build/ram_model_tb.log" | grep -q '^RAM MODEL PASS$'
