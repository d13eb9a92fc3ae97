#!/bin/sh
# usage: THREADS=N scripts/eco_layout_swaps.sh ECO_RESULTS FOLDER CLOSED_ODB ECO_REPORTS
# Threshold swaps on the ECO stage's routed, extracted database, as on the closed design's repair rounds
# (flow/eco_vt.tcl): the stage routes the whole design again and has no repair after its route. The swaps are
# chosen in one session and made in a second, and flow/eco_write.tcl writes the database, DEF and netlist into
# FOLDER with the SPEF extracted after the swaps. With no swap chosen the route's database stands as it is.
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
PLACEMENT_DB=$closed PLACEMENT_OUT=$folder/closed_placement.txt "$openroad" -no_init -exit -threads "$threads" \
  -log "$folder/logs/closed_placement.log" flow/eco_placements.tcl
BUILD=$folder ECO_CLOSED_PLACEMENT=$folder/closed_placement.txt "$openroad" -no_init -exit -threads "$threads" \
  -log "$folder/logs/write.log" flow/eco_write.tcl
cp "$eco_reports/eco_removed.toml" "$folder/reports/eco_removed.toml"
mv "$folder/swapped.spef" "$folder/final.spef"
rm -f "$folder/routed.odb" "$folder/routed.spef" "$folder/swapped.odb"
echo "eco_layout_swaps: $folder/final.odb written"
