source flow/setup.tcl
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
read_timing
read_db $build/results/final.odb
set_parasitics
set ::clock_tree_built 1
read_constraints

# parasitics of the final database
# The route stage's SPEF still names the cells that finish removed, so the hand-off SPEF is extracted again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/results/final.spef

# abstract for the chip's floorplan
write_abstract_lef -bloat_occupied_layers $build/results/final.lef

