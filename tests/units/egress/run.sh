#!/bin/sh
#------------------------------------------------------------------------------
# run.sh
# Builds and runs the egress unit bench in Verilator
#------------------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/egress_unit}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

# The kit model of the clock gate cell is read, never copied.
test -f "$cells"

verilator --binary --timing -j 3 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --Mdir "$build/obj" --top-module egress_tb -o egress_tb \
  "$root/rtl/cre_pkg.sv" \
  "$root/rtl/models/fakeram7_64x256.sv" \
  "$root/rtl/models/fakeram_256x64.sv" \
  "$root/rtl/cre_descriptor_ram.sv" \
  "$root/rtl/cre_peer_ram.sv" \
  "$root/rtl/cre_address_gen.sv" \
  "$root/rtl/cre_window_check.sv" \
  "$root/rtl/cre_egress.sv" \
  "$root/rtl/cre_config.sv" \
  "$root/rtl/cre_axi_slave.sv" \
  "$root/rtl/cre_clock_gate.sv" \
  "$root/rtl/cre_clock_divider.sv" \
  "$root/rtl/cre_reset.sv" \
  "$cells" \
  "$root/tests/units/egress/egress_tb.sv" > "$build/build.log" 2>&1 || { tail -n 40 "$build/build.log"; exit 1; }

"$build/obj/egress_tb" | tee "$build/egress_tb.log"

grep -q '^BENCH PASS$' "$build/egress_tb.log" && ! grep -q 'BENCH FAIL' "$build/egress_tb.log"
