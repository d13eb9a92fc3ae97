#!/usr/bin/env bash
# usage: scripts/signoff.sh [base|eco]   (from make signoff, once the closed design's final database and the ECO's
# netlist are built; with base, the closed design alone; with eco, the ECO level alone on a closed design that is
# already built)
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
build=${BUILD:-build/flow}
final=$build/results
eco=$build/eco
steps=build/signoff_steps
mkdir -p $steps

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "$steps/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (last lines of $steps/$name.log)"
    tail -n 40 "$steps/$name.log"
    failed=$((failed + 1))
  fi
  tail -n 3 "$steps/$name.log"
}

# $1 level name, $2 configuration, $3 pid of its run; the command's own log goes beside the steps' logs
run_signoff() {
  local level=$1
  local config=$2
  echo "== signoff $level: signoff run $config -D flow=$build -j 8 --record"
  if wait "$3"; then
    echo "PASS signoff $level"
    passed=$((passed + 1))
  else
    echo "FAIL signoff $level"
    failed=$((failed + 1))
  fi
  tail -n 60 $steps/signoff_$level.log
}

mode=${1:-all}

# closed design
# The sign-off command starts as soon as the final database is written. Its views and the project's scripts run
# beside it on a few further threads.
if [ "$mode" != eco ]; then
  signoff run signoff/anafi_xfb.toml -D flow="$build" -j 8 --record > $steps/signoff_base.log 2>&1 &
  base_pid=$!

  step views-base make views-base FINISH_TARGET=
  step sram-paths make sram-paths LAYOUT_DB=$final/final.odb LAYOUT_SPEF=$build/views/anafi_xfb_ss.spef \
    LAYOUT_SPEF_FF=$build/views/anafi_xfb_ff.spef
  step layout-figures make layout-figures LAYOUT_DB=$final/final.odb LAYOUT_SPEF=$build/views/anafi_xfb_ss.spef
  step layout-figures-fail make test-layout-figures LAYOUT_DB=$final/final.odb
  step scan-shift make scan-shift NETLIST=$final/final.v
  step scan-shift-fails make test-scan-shift NETLIST=$final/final.v
  step x-check make x-check
  step x-check-gate make x-check-gate XCHECK_NETLIST=$final/final.v
  step x-check-fails make test-x-check

  run_signoff base signoff/anafi_xfb.toml $base_pid
  if [ "$mode" = base ]; then
    echo "$passed passed, $failed failed (closed design only)"
    test "$failed" -eq 0
    exit
  fi
fi

# ECO stage on the closed database, and its views
# The stage's detailed route takes over 30 GB and the sign-off run up to 13 GB, so the stage follows the closed
# design's sign-off instead of running beside it (a sign-off run beside a detailed route was stopped by the
# kernel for want of memory once).
step eco-layout make eco-layout FINISH_TARGET=
step views-eco make views-eco ECO_LAYOUT_TARGET=

# ECO
# Its sign-off run follows the closed design's, since both write their figures to the one record.
if [ -f $eco/final/final.gds ]; then
  # The frozen table excepts the cells that the change removes or moves, as the ECO stage lists them.
  step eco-except python3 scripts/eco_except.py $eco/final/reports signoff/anafi_xfb_eco.toml
  signoff run signoff/anafi_xfb_eco.toml -D flow="$build" -D eco="$eco" -j 8 --record > $steps/signoff_eco.log 2>&1 &
  eco_pid=$!

  step eco-layout-figures make layout-figures LAYOUT_DB=$eco/final/final.odb LAYOUT_SPEF=$eco/views/anafi_xfb_ss.spef \
    LAYOUT_CHECKS=build/layout_checks_eco
  step eco-scan-shift make scan-shift NETLIST=$eco/final/final.v SCAN_SIM=build/scan_sim_eco
  step eco-x-check make x-check RTL_FILES="$(ls build/eco/rtl/*.v | sort | tr '\n' ' ')" XCHECK=build/xcheck_eco
  step eco-x-check-gate make x-check-gate XCHECK_NETLIST=$eco/final/final.v XCHECK=build/xcheck_eco

  run_signoff eco signoff/anafi_xfb_eco.toml $eco_pid
else
  echo "FAIL signoff eco: the ECO stage wrote no GDS"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
test "$failed" -eq 0
