# name, master and placement of every instance of a database, one a line: PLACEMENT_DB to PLACEMENT_OUT
# (scripts/eco_layout_swaps.sh compares the ECO's final database with the closed one)
source flow/setup.tcl
read_db $::env(PLACEMENT_DB)
set channel [open $::env(PLACEMENT_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $channel [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] "\t"]
}
close $channel
