source flow/setup.tcl
read_timing
read_db $build/$::env(SHIFT_INPUT).odb
set_dont_use $dont_use_cells
set_parasitics

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# wire parasitics
# A database from after global routing still holds its routes, so repair is timed on them.
set routed [grt::have_routes]
if {$routed} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# mode shift, every scan path constrained
set ::clock_tree_built 1
read_constraints constraints/shift.sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every gated register
# untimed here. The constant therefore moves from the scan_en port to the scan flops' own SE pins.
set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 $scan_enables
check_constrained

file mkdir $build/reports
set summary [open $build/reports/$::env(SHIFT_OUTPUT)_summary.txt w]

proc report_slack {summary when} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line [format "shift %s, %s: setup WNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $when $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    puts $line
    puts $summary $line
  }
}

proc cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

report_slack $summary before
set cells_before [cell_count]

# repair at both corners
if {$routed} {
  global_route -start_incremental
}
repair_timing -setup -setup_margin 0
repair_hold -hold_margin 12 -setup_margin 0

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Only the changed nets of a routed database get new routes. Should the incremental route overflow or leave a
# net without a guide, the design is routed again in whole.
if {$routed} {
  set status [catch {global_route -end_incremental -congestion_report_file $build/reports/$::env(SHIFT_OUTPUT)_congestion.rpt} message]
  set unguided 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      incr unguided
    }
  }
  if {$status || $unguided} {
    puts "incremental route: $message, $unguided nets without guides; routing again in whole"
    puts $summary "shift repair: incremental route failed ($unguided nets without guides), routed again in whole"
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.4
    set_global_routing_layer_adjustment M4-M7 0.15
    global_route -congestion_iterations 30 -congestion_report_file $build/reports/$::env(SHIFT_OUTPUT)_congestion.rpt
  }
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_slack $summary after
set line "shift repair: [expr {[cell_count] - $cells_before}] cells added, [cell_count] in all"
puts $line
puts $summary $line
close $summary

global_connect
finish_stage $build/$::env(SHIFT_OUTPUT).odb
