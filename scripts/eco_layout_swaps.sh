#!/bin/sh
# usage: THREADS=N scripts/eco_layout_swaps.sh ECO_RESULTS FOLDER CLOSED_ODB ECO_REPORTS
# Threshold swaps on the ECO stage's routed, extracted database, as on the closed design's repair rounds
# (flow/eco_vt.tcl), since the stage routes the whole design again. The swaps are chosen in one session and made
# in a second. The closed design's electrical repair follows (flow/eco_fix.tcl), here with hold repair in both
# modes as well, since the whole-design route also lays out the clock nets again. flow/eco_write.tcl then writes
# the database, DEF and netlist into FOLDER with the SPEF extracted after the repair. With no swap chosen and
# nothing to repair the route's database stands as it is.
# FOLDER/reports gets the lists for the frozen table's exceptions: the stage's removed cells (from ECO_REPORTS)
# and the resized cells that legalisation moved or turned, found against the closed database CLOSED_ODB.
set -eu
results=$1
folder=$2
closed=$3
eco_reports=$4
threads=${THREADS:?THREADS must be set}
openroad=${OPENROAD:-openroad}
rm -rf "$folder"
mkdir -p "$folder/reports" "$folder/logs"
cp "$results/final.odb" "$folder/routed.odb"
cp "$results/final.spef" "$folder/routed.spef"
BUILD=$folder ECO_INPUT=routed ECO_OUTPUT=swapped ECO_VT_PHASE=choose "$openroad" -no_init -exit -threads "$threads" \
  -log "$folder/logs/swapped_choose.log" flow/eco_vt.tcl
if [ -s "$folder/swapped_swaps.txt" ]; then
  BUILD=$folder ECO_INPUT=routed ECO_OUTPUT=swapped ECO_VT_PHASE=apply "$openroad" -no_init -exit -threads "$threads" \
    -log "$folder/logs/swapped_apply.log" flow/eco_vt.tcl
  grep -q '^threshold swaps: [0-9][0-9]* cells$' "$folder/reports/swapped_summary.txt" ||
    { echo "eco_layout_swaps: no swap count in $folder/reports/swapped_summary.txt" >&2; exit 1; }
else
  echo "threshold swaps: 0 cells" >> "$folder/reports/swapped_summary.txt"
  cp "$folder/routed.odb" "$folder/swapped.odb"
  cp "$folder/routed.spef" "$folder/swapped.spef"
fi
BUILD=$folder THREADS=$threads OPENROAD=$openroad ECO_FIX_HOLD_MARGIN=5 \
  scripts/eco_rounds.sh fix swapped repaired
grep -q '^nets without wires after the route: 0$' "$folder/reports/repaired_summary.txt" ||
  { echo "eco_layout_swaps: open nets or no count in $folder/reports/repaired_summary.txt" >&2; exit 1; }
PLACEMENT_DB=$closed PLACEMENT_OUT=$folder/closed_placement.txt "$openroad" -no_init -exit -threads "$threads" \
  -log "$folder/logs/closed_placement.log" flow/eco_placements.tcl
BUILD=$folder ECO_CLOSED_PLACEMENT=$folder/closed_placement.txt "$openroad" -no_init -exit -threads "$threads" \
  -log "$folder/logs/write.log" flow/eco_write.tcl
cp "$eco_reports/eco_removed.toml" "$folder/reports/eco_removed.toml"
mv "$folder/repaired.spef" "$folder/final.spef"
rm -f "$folder/routed.odb" "$folder/routed.spef" "$folder/swapped.odb" "$folder/swapped.spef" "$folder/repaired.odb"
echo "eco_layout_swaps: $folder/final.odb written"
