# final views of the ECO after its threshold swaps and repair: database, DEF and netlist (scripts/eco_layout_swaps.sh)
# It also lists the cells of the closed database that the ECO resized and that legalisation moved or turned
# (reports/eco_resized_moved.toml), for the frozen table's exceptions (scripts/eco_except.py). A cell that
# moved or turned without a new master is not listed, so the frozen check still finds it.
source flow/setup.tcl
read_db $build/repaired.odb
set block [ord::get_db_block]

set closed [open $::env(ECO_CLOSED_PLACEMENT)]
set listed 0
set resized 0
set shifted [open $build/reports/eco_resized_moved.toml w]
foreach line [split [string trim [read $closed]] "\n"] {
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    error "$::env(ECO_CLOSED_PLACEMENT): unparsed line $line"
  }
  lassign $fields name master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] eq $master || [string match FILLER* $master]} {
    continue
  }
  incr resized
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    puts $shifted "  \"[string map {\\ \\\\} $name]\","
    incr listed
  }
}
close $closed
close $shifted
puts "cells of the closed database with a new master: $resized, of them moved or turned: $listed"
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical $build/final.v
puts "wrote $build/final.odb"
