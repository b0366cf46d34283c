#!/bin/bash
# Scan flush simulation of the placed or routed netlist

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-$root/build/flow/results/asap7/portofino_pex/base/3_place.odb}
work=${2:-$root/build/checks/scan_flush}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${SCAN_FLUSH_THREADS:-4}
models=$flow_home/platforms/asap7/verilog/stdcell
mkdir -p "$work"

fail() {
  echo "FAIL scan flush: $1"
  echo "scan_flush: FAIL"
  exit 1
}

# Require the tools, the database and the cell models
for tool in openroad verilator; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -f "$database" ] || fail "no database $database"
cell_models=(
  "$models/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$models/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$models/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$models/empty.v"
)
for model in "${cell_models[@]}"; do
  [ -f "$model" ] || fail "no cell model $model"
done
macro_models=("$root"/tb/macros/*.v)
[ -f "${macro_models[0]}" ] || fail "no macro models in tb/macros"

# Write the netlist and trace the chains
echo "scan_flush: writing the netlist of $database"
rm -f "$work/netlist.v" "$work/scan_chains.svh"
SCAN_DB=$database SCAN_NETLIST=$work/netlist.v SCAN_TABLE=$work/scan_chains.svh \
  openroad -no_init -no_splash -exit -threads "$threads" "$root/scripts/scan_netlist.tcl" \
  > "$work/netlist.log" 2>&1
status=$?
grep -E '^(scan_netlist:|chain |FAIL)' "$work/netlist.log"
[ $status -eq 0 ] || fail "openroad stopped with status $status, see $work/netlist.log"
[ -s "$work/netlist.v" ] && [ -s "$work/scan_chains.svh" ] || fail "no netlist or chain table, see $work/netlist.log"
trace_failures=$(grep -c '^FAIL' "$work/netlist.log")

# Map every threshold voltage to the kit's RVT models, and the scan flip-flops to
# their delayed wrappers
sed -E -e 's/\b(SDFHx[1-4])_ASAP7_75t_(L|R|SL)\b/scan_flush_\1/g' \
  -e 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' \
  "$work/netlist.v" > "$work/netlist_rvt.v" || fail "cannot map the netlist's cells"

# Compile the testbench with the netlist. The C++ is built at -O1 because at the
# default -Os the flat netlist takes about 16 minutes to compile, against 4 at -O1,
# and the shift runs only about a third slower.
echo "scan_flush: compiling with Verilator"
rm -rf "$work/obj"
timeout 3600 verilator --binary --timing -j "$threads" --x-initial unique \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-PINMISSING \
  --top-module scan_flush_tb -Mdir "$work/obj" +incdir+"$work" \
  "$root/tests/scan_flush/scan_flush_tb.sv" "$root/tests/scan_flush/scan_flush_cells.v" \
  "$work/netlist_rvt.v" "${cell_models[@]}" "${macro_models[@]}" \
  > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$work/obj/Vscan_flush_tb" ]; then
  grep -m 5 '%Error' "$work/compile.log"
  fail "Verilator stopped with status $status, see $work/compile.log"
fi

# Shift from a random start
echo "scan_flush: simulating"
timeout 3600 "$work/obj/Vscan_flush_tb" +verilator+rand+reset+2 +verilator+seed+7 \
  > "$work/simulation.log" 2>&1
status=$?
grep -E '^(scan_flush_tb:|PASS|FAIL|SCAN FLUSH)' "$work/simulation.log"
[ $status -eq 0 ] || fail "the simulation stopped with status $status, see $work/simulation.log"
grep -q '^SCAN FLUSH \(PASS\|FAIL\)' "$work/simulation.log" || fail "no verdict from the simulation"

chains=$(sed -n 's/^localparam int CHAIN_COUNT = \([0-9]*\);$/\1/p' "$work/scan_chains.svh")
passed=$(grep -c '^PASS chain' "$work/simulation.log")
simulation_failures=$(grep -c '^FAIL chain' "$work/simulation.log")
[ "$chains" = 16 ] || fail "the netlist has ${chains:-no} scan inputs, not 16"
if [ "$trace_failures" -eq 0 ] && [ "$simulation_failures" -eq 0 ] && [ "$passed" -eq 16 ] &&
   grep -q '^SCAN FLUSH PASS' "$work/simulation.log"; then
  echo "scan_flush: PASS"
  exit 0
fi
echo "scan_flush: $passed of 16 chains pass, $trace_failures trace and $simulation_failures simulation failures"
echo "scan_flush: FAIL"
exit 1
