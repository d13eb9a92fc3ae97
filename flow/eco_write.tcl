# final views of the ECO after its threshold swaps: database, DEF and netlist (scripts/eco_layout_swaps.sh)
source flow/setup.tcl
read_db $build/swapped.odb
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
