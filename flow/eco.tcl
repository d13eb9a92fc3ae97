# one repair round on a routed, extracted database (scripts/eco_rounds.sh runs the rounds)
# ECO_INPUT and ECO_OUTPUT name databases in the build folder, each with its SPEF beside it; ECO_MODE is func or
# shift; ECO_ROUND names the round in the summary.
source flow/setup.tcl
source flow/eco_route.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set mode $::env(ECO_MODE)
set round $::env(ECO_ROUND)
read_timing
read_db $build/$input.odb
set_dont_use $dont_use_cells
set_parasitics
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_constraints
} elseif {$mode eq "shift"} {
  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, so the constant moves from the scan_en
  # port to the scan flops' own SE pins, as in the shift repair before routing.
  read_constraints constraints/shift.sdc
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
  check_constrained
} else {
  error "ECO_MODE must be func or shift, not $mode"
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/$input.spef
}

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $build/reports
set reports $build/reports
set summary [open $reports/${output}_summary.txt w]

proc note {line} {
  puts $line
  puts $::summary $line
}

proc report_slack {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    note [format "%s, %s, %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $stage $::mode $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

# setup and hold met at both corners
proc met {} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
      return 0
    }
  }
  return 1
}

report_slack "round $round, before repair"

# cells before the round
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair on the extracted parasitics
# Slew and capacitance first, then setup, then hold with a small margin, since the figures are within a few
# picoseconds of sign-off's here. Repair runs outside incremental global routing, whose restore of a tried
# move underflows an edge's usage in this design (GRT-0228).
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin 0
if {[catch {repair_hold -hold_margin 4 -setup_margin 0} message]} {
  note "hold repair stopped: $message"
}

# Only new and resized cells move in legalisation, so that routed neighbours keep their wires.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net on a changed cell are routed again
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
note "round $round: [llength $changed] cells added or resized, [dict size $rerouted] nets routed again"
if {[llength $changed]} {
  set markers [route_changed_nets [dict values $rerouted] $reports/${output}_drc.rpt]
} else {
  set markers 0
  file delete $reports/${output}_drc.rpt
}
check_antennas -report_file $reports/${output}_antennas.txt
global_connect
# Extraction drops the router's patches, so the database is written first.
finish_stage $build/$output.odb

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$output.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/$output.spef
}
report_slack "round $round, extracted"
note "router violations: $markers"
note "cells changed: [llength $changed]"
note "met: [expr {[met] ? "yes" : "no"}]"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -corner slow \
  -fields {slew cap input_pins fanout} > $reports/${output}_setup_slow.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -corner fast > $reports/${output}_hold_fast.txt
close $summary
