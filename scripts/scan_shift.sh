#!/usr/bin/env bash
# usage: scan_shift.sh NETLIST WORK_FOLDER
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$1
work=$2
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

mkdir -p "$work"
rm -rf "$work/obj" "$work/cells.v" "$work/scan_chains.vh" "$work/scan_ports.vh" "$work/shift.log"
[ -s "$netlist" ] || fail "no netlist $netlist"
for tool in yosys openroad verilator timeout; do
  command -v "$tool" > /dev/null || fail "no $tool"
done

# cell models
MODELS=$work/cells.v timeout 300 yosys -q -l "$work/models.log" -c "$root/scripts/scan_models.tcl" \
  || fail "cell models, see $work/models.log"

# chains traced in the netlist
NETLIST=$netlist WORK=$work timeout 600 openroad -no_init -exit -threads 1 "$root/scripts/scan_trace.tcl" \
  > "$work/trace.log" 2>&1 || fail "netlist trace, see $work/trace.log"
grep '^trace' "$work/trace.log"

# Verilator builds and runs the flush in about five minutes, against a quarter of an hour for Icarus. The C++
# is compiled without optimization, which builds three times faster and still runs the flush in seconds.
start=$(date +%s)
timeout 1800 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
  -I"$work" --Mdir "$work/obj" -o scan_shift -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$root/scripts/scan_shift_tb.v" "$work/cells.v" "$root"/sim/*.v "$netlist" \
  > "$work/verilate.log" 2>&1 || fail "verilator, see $work/verilate.log"
timeout 600 "$work/obj/scan_shift" > "$work/shift.log" 2>&1 || fail "simulation, see $work/shift.log"
echo "build and flush: $(( $(date +%s) - start )) s"

grep -v '^- ' "$work/shift.log"
grep -qx 'SCAN SHIFT PASS' "$work/shift.log"
