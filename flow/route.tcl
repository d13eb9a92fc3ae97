source flow/setup.tcl
source flow/pin_cuts.tcl
read_timing
read_db $build/5_1_shift.odb
set_dont_use $dont_use_cells
set_parasitics
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
file mkdir $build/reports
set reports $build/reports

proc report_slack {file} {
  set summary [open $file w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $summary [format "%s setup: WNS %.1f ps, TNS %.1f ps" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
    puts $summary [format "%s hold: WNS %.1f ps, TNS %.1f ps" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  close $summary
}

# signal layers
# M8 and M9 carry the chip's power, so nothing routes above M7. M1 holds the cell pins and rails.
set_routing_layers -signal M2-M7 -clock M4-M7

# detailed route
# The first full pass was down to 3 markers after five passes, and 59 more passes removed none of them in over
# an hour, so the router stops after 30.
# V1 blockages around the clock gates' pin cuts stand while the router runs (flow/pin_cuts.tcl).
set cut_blockages [add_pin_cut_blockages]
detailed_route -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 30 -verbose 1
remove_pin_cut_blockages $cut_blockages

set markers 0
if {[file exists $reports/5_2_route_drc.rpt]} {
  set drc [open $reports/5_2_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
check_antennas -report_file $reports/5_2_route_antennas.txt
finish_stage $build/5_2_route.odb

# extracted timing
# Extraction drops the router's patches, so it comes after the database is written. The one set of rules
# is read for each corner, since a single read leaves the fast corner on estimated wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_2_route.spef
}
report_slack $reports/5_2_route_summary.txt

set summary [open $reports/5_2_route_summary.txt a]
puts $summary "router violations: $markers"
close $summary

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -corner slow \
  -fields {slew cap input_pins fanout} > $reports/5_2_route_setup_slow.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -corner fast > $reports/5_2_route_hold_fast.txt
