#!/bin/sh
# usage: BUILD=FOLDER THREADS=N [ROUNDS=N] [ROUTE=changed|full] scripts/eco_rounds.sh
# Threshold swaps on the routed, extracted database (flow/eco_vt.tcl), then repair rounds, each in a session of
# its own (flow/eco.tcl), in mode func until setup and hold meet at both corners or ROUNDS rounds have run. A
# round that starts from met timing keeps its database. The last round's database and SPEF
# become 5_3_eco after threshold swaps that need no routing (flow/eco_vt.tcl). Each round and the swaps are
# stages of their own (scripts/stage.sh), keyed on their input database and scripts, so that a later run with
# more rounds starts after the last round it keeps. A last stage buffers the nets over the slew or capacitance
# limit in the extracted timing, repairs hold in both modes and routes the changed nets alone (flow/eco_fix.tcl).
# Then the nets of flow/cut_nets.txt (CUT_NETS), whose V1 cuts the rule deck flagged beside a clock gate's pin
# cut, are routed again with V1 blockages around those cuts (flow/eco_cuts.tcl, flow/pin_cuts.tcl).
# When a round's detailed route stops on DRT-1231 (a pin without access point), the session ends with status 3
# after listing the pin, and a new session routes the round's nets again together with that pin's net, at
# most ATTEMPTS sessions a round. With ROUTE=full, the first session ends with status 4 after its repair on
# the extracted wires, and the next one repairs on new global routes and routes the whole design.
set -eu
build=${BUILD:-build/flow}
threads=${THREADS:?THREADS must be set}
rounds=${ROUNDS:-2}
route=${ROUTE:-changed}
attempts=${ATTEMPTS:-4}
openroad=${OPENROAD:-openroad}
mkdir -p "$build/logs" "$build/reports"

# one round: eco_rounds.sh round INPUT OUTPUT MODE ROUND
if [ "${1:-}" = round ]; then
  input=$2
  output=$3
  rm -f "$build/$output".* "$build/${output}"_* "$build/reports/${output}"_* "$build/logs/${output}"_*
  attempt=1
  resume=0
  while :; do
    status=0
    ECO_INPUT=$input ECO_OUTPUT=$output ECO_MODE=$4 ECO_ROUND=$5 ECO_RESUME=$resume ECO_ROUTE=$route \
      "$openroad" -no_init -exit -threads "$threads" -log "$build/logs/${output}_$attempt.log" flow/eco.tcl || status=$?
    if [ $status -eq 0 ]; then
      break
    fi
    if { [ $status -ne 3 ] && [ $status -ne 4 ]; } || [ $attempt -ge "$attempts" ]; then
      echo "eco_rounds: $output failed with status $status in session $attempt" >&2
      exit 1
    fi
    attempt=$((attempt + 1))
    resume=1
  done
  summary=$build/reports/${output}_summary.txt
  grep -q '^met: \(yes\|no\)$' "$summary" || { echo "eco_rounds: no verdict in $summary" >&2; exit 1; }
  grep -q '^cells changed: [0-9][0-9]*$' "$summary" || { echo "eco_rounds: no cell count in $summary" >&2; exit 1; }
  grep -q '^nets without wires after the route: 0$' "$summary" || { echo "eco_rounds: open nets or no count in $summary" >&2; exit 1; }
  exit 0
fi

# threshold swaps: eco_rounds.sh swaps INPUT OUTPUT, chosen in one session and made in a second
if [ "${1:-}" = swaps ]; then
  for phase in choose apply; do
    ECO_INPUT=$2 ECO_OUTPUT=$3 ECO_VT_PHASE=$phase "$openroad" -no_init -exit -threads "$threads" \
      -log "$build/logs/${3}_$phase.log" flow/eco_vt.tcl
  done
  exit 0
fi

# electrical repair: eco_rounds.sh fix INPUT OUTPUT, and the listed nets' route beside the clock gates' pin cuts:
# eco_rounds.sh cuts INPUT OUTPUT; a new session after each stop on a pin without access point
if [ "${1:-}" = fix ] || [ "${1:-}" = cuts ]; then
  script=flow/eco_fix.tcl
  [ "$1" = cuts ] && script=flow/eco_cuts.tcl
  rm -f "$build/$3".* "$build/${3}"_* "$build/reports/${3}"_* "$build/logs/${3}"_*
  attempt=1
  while :; do
    status=0
    ECO_INPUT=$2 ECO_OUTPUT=$3 "$openroad" -no_init -exit -threads "$threads" -log "$build/logs/${3}_$attempt.log" \
      $script || status=$?
    if [ $status -eq 0 ]; then
      exit 0
    fi
    if [ $status -ne 3 ] || [ $attempt -ge "$attempts" ]; then
      echo "eco_rounds: $3 failed with status $status in session $attempt" >&2
      exit 1
    fi
    attempt=$((attempt + 1))
  done
fi

met() {
  grep -q '^met: yes$' "$build/reports/$last"_summary.txt
}
changed() {
  ! grep -q '^cells changed: 0$' "$build/reports/$last"_summary.txt
}

# threshold swaps on the routed wires ahead of the rounds
# A swap needs no routing, so a routed database that misses by a few picoseconds can meet without a round and
# the whole-design route that it brings.
scripts/stage.sh eco_vt_route "$build/5_2_route_vt.odb" \
  "$build/5_2_route.odb $build/5_2_route.spef flow/setup.tcl constraints/func.sdc flow/eco_vt.tcl flow/eco_vt_check.tcl" \
  "func $threads" "$0" swaps 5_2_route 5_2_route_vt
grep -q '^threshold swaps: [0-9][0-9]* cells$' "$build/reports/5_2_route_vt_summary.txt" ||
  { echo "eco_rounds: no swap count in $build/reports/5_2_route_vt_summary.txt" >&2; exit 1; }
last=5_2_route_vt
summaries="$build/reports/5_2_route_vt_summary.txt"

round=1
while [ $round -le "$rounds" ]; do
  output=5_3_eco_$round
  scripts/stage.sh eco_round_$round "$build/$output.odb" \
    "$build/$last.odb $build/$last.spef flow/setup.tcl constraints/func.sdc flow/eco.tcl flow/eco_route.tcl" \
    "func $threads $route" "$0" round $last $output func $round
  last=$output
  summaries="$summaries $build/reports/${output}_summary.txt"
  if met || ! changed; then
    break
  fi
  round=$((round + 1))
done

# threshold swaps on the last round's wires (flow/eco_vt.tcl)
scripts/stage.sh eco_vt "$build/5_3_eco_vt.odb" \
  "$build/$last.odb $build/$last.spef flow/setup.tcl constraints/func.sdc flow/eco_vt.tcl flow/eco_vt_check.tcl" "func $threads" \
  "$0" swaps $last 5_3_eco_vt
grep -q '^threshold swaps: [0-9][0-9]* cells$' "$build/reports/5_3_eco_vt_summary.txt" ||
  { echo "eco_rounds: no swap count in $build/reports/5_3_eco_vt_summary.txt" >&2; exit 1; }

# slew, capacitance and hold repair on the swapped wires (flow/eco_fix.tcl)
# Hold is repaired here in both modes, because the rounds repair in mode func alone and every whole route
# moves the hold of the scan paths.
scripts/stage.sh eco_fix "$build/5_3_eco_fix.odb" \
  "$build/5_3_eco_vt.odb $build/5_3_eco_vt.spef flow/setup.tcl constraints/func.sdc \
  flow/eco_route.tcl flow/eco_fix.tcl" "func $threads hold 5" \
  env ECO_FIX_HOLD_MARGIN=5 "$0" fix 5_3_eco_vt 5_3_eco_fix
grep -q '^nets without wires after the route: 0$' "$build/reports/5_3_eco_fix_summary.txt" ||
  { echo "eco_rounds: open nets or no count in $build/reports/5_3_eco_fix_summary.txt" >&2; exit 1; }

# the listed nets routed again beside V1 blockages at the clock gates' pin cuts (flow/eco_cuts.tcl)
cut_nets=${CUT_NETS:-flow/cut_nets.txt}
scripts/stage.sh eco_cuts "$build/5_3_eco_cuts.odb" \
  "$build/5_3_eco_fix.odb $build/5_3_eco_fix.spef flow/setup.tcl constraints/func.sdc \
  flow/eco_route.tcl flow/pin_cuts.tcl flow/eco_cuts.tcl $cut_nets" "func $threads" \
  env ECO_CUT_NETS="$cut_nets" "$0" cuts 5_3_eco_fix 5_3_eco_cuts
grep -q '^nets without wires after the route: 0$' "$build/reports/5_3_eco_cuts_summary.txt" ||
  { echo "eco_rounds: open nets or no count in $build/reports/5_3_eco_cuts_summary.txt" >&2; exit 1; }

cp "$build/5_3_eco_cuts.odb" "$build/5_3_eco.odb"
cp "$build/5_3_eco_cuts.spef" "$build/5_3_eco.spef"
cat $summaries "$build/reports/5_3_eco_vt_summary.txt" "$build/reports/5_3_eco_fix_summary.txt" \
  "$build/reports/5_3_eco_cuts_summary.txt" > "$build/reports/5_3_eco_summary.txt"
echo "eco_rounds: 5_3_eco is $last with threshold swaps, the electrical repair and the listed nets' route"
