#!/usr/bin/env bash
# model-matched top-level runs at LANES = 3, the size that the trial synthesis compared against
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/lanes3
mkdir -p $work/cases

sed 's/parameter int LANES = 4/parameter int LANES = 3/' rtl/acu.sv > $work/acu.sv
grep -q 'parameter int LANES = 3' $work/acu.sv

for ram in fakeram_256x128 fakeram7_256x32; do
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $FLOW_HOME/platforms/asap7/verilog/$ram.v > $work/$ram.v
done

python3 -c "
import sys
from pathlib import Path
sys.path.insert(0, 'model')
import gen_cases
gen_cases.LANES = 3
gen_cases.CASE_DIR = Path('$work/cases')
gen_cases.main()
"

rtl=$(ls rtl/*.sv | grep -v -e 'rtl/acu.sv' -e acu_pkg.sv)
rm -rf $work/obj
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -j 4 \
  --Mdir $work/obj --top-module acu_tb -o bench \
  sim/icg_model.sv $work/fakeram_256x128.v $work/fakeram7_256x32.v rtl/acu_pkg.sv $rtl $work/acu.sv tb/acu_tb.sv \
  > $work/build.log 2>&1

status=0
for run in "test=workload" "test=crop32 +seed=1" "test=vectors" "test=heights" "test=malformed" "test=stalls" \
    "test=reset,pairing +seed=1"; do
  log=$work/run.${run// /_}.log
  $work/obj/bench +$run +case_dir=$work/cases +period_ns=1 > "$log" 2>&1 || true
  if grep -q '^BENCH PASS' "$log" && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    echo "pass  $run"
  else
    echo "FAIL  $run ($log)"
    status=1
  fi
done
exit $status
