#!/bin/bash
# Drain cases on the RTL

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
test=${1:-drain_end}
work=$root/build/checks/drain_end
mkdir -p "$work"

# Build the testbench with the design's and the bench's files and the kit's clock gate
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"] + design["bench"]["files"]))' "$root/design.json")
echo "$test: building the testbench in $work"
cd "$root"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$work/obj" --top-module portofino_pex_tb -o bench -j 4 \
    -DFUNCTIONAL -DUNIT_DELAY= -Itb -Irtl -Imodel "$cell_model" tb/macros/*.v "${sources[@]}" > "$work/build.log" 2>&1; then
  echo "$test: Verilator failed, see $work/build.log"
  tail -5 "$work/build.log"
  echo "$test: FAIL"
  exit 1
fi

# Run the case and judge its verdict line
echo "$test: running +test=$test"
"$work/obj/bench" +test="$test" +period_ns=0.8888 > "$work/$test.log" 2>&1
grep -m 3 'ERROR' "$work/$test.log"
verdict=$(grep -m 1 -E '^BENCH (PASS|FAIL)' "$work/$test.log")
echo "$test: ${verdict:-no verdict line}"
if [ "$verdict" = "BENCH PASS" ]; then
  echo "$test: PASS"
  exit 0
fi
echo "$test: FAIL, see $work/$test.log"
exit 1
