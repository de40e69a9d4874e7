#!/bin/sh
#------------------------------------------------------------------------------
# run.sh
# Register file model check, then the same check on broken models
#------------------------------------------------------------------------------

set -e
cd "$(dirname "$0")/../../.."

build=build/slice/regfile_model
mkdir -p $build

run_check() {
  iverilog -g2012 -o $build/$1.vvp tests/units/regfile_model/regfile_model_tb.sv $2 $3
  vvp -n $build/$1.vvp > $build/$1.log
  cat $build/$1.log
  grep -v 'finish called' $build/$1.log | tail -n 1 | grep -q "^BENCH PASS$"
}

# Models as written
run_check models rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv

# Each defect must make the check fail
mutate() {
  for size in 128x64 64x64; do
    sed -e "$2" rtl/models/fakeregfile_$size.sv > $build/$1_$size.sv
    if cmp -s rtl/models/fakeregfile_$size.sv $build/$1_$size.sv; then
      echo "defect $1 changed nothing"
      exit 1
    fi
  done
  if run_check $1 $build/$1_128x64.sv $build/$1_64x64.sv; then
    echo "defect $1 was not detected"
    exit 1
  fi
  echo "defect $1 detected"
}

mutate collision 's/ren_in \&\& !(wen_in \&\& waddr_in == raddr_in)/ren_in/'
mutate hold 's/rdata_out <= .x;/rdata_out <= rdata_out;/'
mutate merge 's/(memory\[waddr_in\] \& ~wmask_in) | (wdata_in \& wmask_in)/memory[waddr_in] | wdata_in/'

echo "regfile model check passed"
