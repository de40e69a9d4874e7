#!/bin/sh
#------------------------------------------------------------------------------
# run.sh
# Generate vectors, build and run the lane testbench
#------------------------------------------------------------------------------

set -e
cd "$(dirname "$0")/../../.."

build=build/slice/lane
mkdir -p $build

python3 tests/units/lane/gen_vectors.py --count 100000 --seed 1 --output $build/vectors.hex

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module cre_lane_tb --Mdir $build/obj \
  rtl/cre_lane_align.sv rtl/cre_lane_add.sv rtl/cre_lane_normalize.sv rtl/cre_lane.sv \
  tests/units/lane/cre_lane_tb.sv

# Verilator adds its own report after the bench's last line
for seed in 1 2 3; do
  $build/obj/Vcre_lane_tb +vectors=$build/vectors.hex +seed=$seed > $build/run_$seed.log
  grep -v '^- ' $build/run_$seed.log
  grep -v '^- ' $build/run_$seed.log | tail -n 1 | grep -qx "BENCH PASS"
done
echo "lane testbench passed"
