# slew and capacitance repair on the routed, extracted database after the threshold swaps (scripts/eco_rounds.sh)
# ECO_INPUT and ECO_OUTPUT name databases in the build folder, each with its SPEF beside it.
# A whole-design route makes the long lane-to-staging nets two to three times their global-route length around
# the staging column, so their slew is only seen once extracted. Each such net gets one buffer halfway between
# its driver and its loads, and only the changed nets are routed again, with every other wire kept.
# With ECO_FIX_HOLD_MARGIN (ps), hold is also repaired in both modes before the route, and fillers, if any, are
# taken out first and put back after it. ECO_FIX_STUCK_PINS names the fixed list of stuck pins (see below).
source flow/setup.tcl
source flow/eco_route.tcl
source flow/pin_cuts.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set stuck_file $build/${output}_stuck.txt
read_timing
read_db $build/$input.odb
set_dont_use $dont_use_cells
set_parasitics
set ::clock_tree_built 1

# SPEF ahead of the constraints for sign-off's reference register, and again after them
foreach corner {slow fast} {
  read_spef -corner $corner $build/$input.spef
}
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $build/$input.spef
}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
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
    note [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

# pins over the kit's slew limit, less a margin, or over their capacitance limit at SS
proc electrical_violators {file} {
  report_check_types -max_slew -max_capacitance -violators -corner slow > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

report_slack "electrical repair, before"

# nets to split
# The kit's transition limit is 320 ps (the libraries' time unit is 1 ps). The search takes 10% off it, since
# the buffered nets are routed again.
set_max_transition 288 [current_design]
set violators [electrical_violators $reports/${output}_violators_before.txt]
note "electrical repair: [llength $violators] pins over the slew limit less 10% or over their capacitance limit"
set nets {}
foreach pin $violators {
  set sta_net [get_nets -of_objects [get_pins $pin]]
  set net [sta::sta_to_db_net $sta_net]
  set drivers [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
  }]
  if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] isBlock]} {
    error "electrical repair: $pin is on a net without one standard-cell driver"
  }
  dict set nets [$net getName] [list $net $sta_net]
}

set hold_margin [expr {[info exists ::env(ECO_FIX_HOLD_MARGIN)] ? $::env(ECO_FIX_HOLD_MARGIN) : ""}]
if {![dict size $nets] && $hold_margin eq ""} {
  note "nets without wires after the route: [llength [unrouted_nets]]"
  finish_stage $build/$output.odb
  file copy -force $build/$input.spef $build/$output.spef
  close $summary
  exit
}

set fillers [llength [lmap inst [$block getInsts] {
  expr {[string match FILLER* [[$inst getMaster] getName]] ? $inst : [continue]}
}]]
if {$fillers} {
  remove_fillers
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# one buffer a net
dict for {name objects} $nets {
  lassign $objects net sta_net
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver_x $x
      set driver_y $y
    } else {
      lappend xs $x
      lappend ys $y
    }
  }
  set load_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set load_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set x [expr {($driver_x + $load_x) / 2000.0}]
  set y [expr {($driver_y + $load_y) / 2000.0}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net $sta_net -location [list $x $y] -buffer_name electrical_buffer
  note [format "electrical repair: buffer on %s at (%.1f, %.1f) um" $name $x $y]
}

# hold in both modes
# Scan links are timed with the constant moved from scan_en to the scan flops' SE pins, as in mode shift's own
# repair (flow/shift_repair.tcl), since an ICG whose SE is held at 1 passes no clock edge in OpenSTA.
proc shift_case {on} {
  set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
  if {$on} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_enables
  } else {
    unset_case_analysis $scan_enables
    set_case_analysis 0 [get_ports scan_en]
  }
}

proc report_hold {stage} {
  note [format "%s, fast: hold WNS %.1f ps, TNS %.1f ps" $stage \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]}]]
}

if {$hold_margin ne ""} {
  global_route -start_incremental
  repair_hold -hold_margin $hold_margin -setup_margin 0
  report_hold "hold repair, func"
  shift_case 1
  report_hold "hold repair, shift before"
  repair_hold -hold_margin $hold_margin -setup_margin 0
  report_hold "hold repair, shift"
  shift_case 0
}

# legal sites for the new buffers alone
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
if {$hold_margin ne ""} {
  global_route -end_incremental
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set changed [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    error "electrical repair moved $name"
  }
}
foreach net [unrouted_nets] {
  dict set changed [$net getName] $net
}
note "electrical repair: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added"
if {![dict size $changed]} {
  note "nets without wires after the route: [llength [unrouted_nets]]"
  file copy -force $build/$input.odb $build/$output.odb
  file copy -force $build/$input.spef $build/$output.spef
  close $summary
  exit
}

# route of the changed nets alone
# Every other net keeps its wire, and its guides too, since the detailed router rips up kept wires next to its
# markers. Without guides such a net was left shorted beside the staging macros' pins on run E4. The router can
# stop on DRT-1231 at a pin of a kept net whose wire ends off the pin's new access points. The pin is then listed
# in the stuck file, and the next session routes that pin's net again as well. ECO_FIX_STUCK_PINS may name
# lists of such pins found on an earlier run of the same database, separated by spaces.
set fixed_pins [expr {[info exists ::env(ECO_FIX_STUCK_PINS)] ? $::env(ECO_FIX_STUCK_PINS) : ""}]
foreach net [pin_nets [concat [split [string trim $fixed_pins]] [list $stuck_file]]] {
  dict set changed [$net getName] $net
}
note "electrical repair: [dict size $changed] nets routed again"
destroy_wires [dict values $changed]
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 30 -congestion_report_file $reports/${output}_congestion.rpt
utl::teeStringBegin
set cut_blockages [add_pin_cut_blockages]
set status [catch {detailed_route -output_drc $reports/${output}_drc.rpt -droute_end_iter 30 -verbose 1} message]
remove_pin_cut_blockages $cut_blockages
set log [utl::teeStringEnd]
if {$status} {
  set pins [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {set pin}]
  if {![llength $pins]} {
    error "detailed route failed: $message"
  }
  set channel [open $stuck_file a]
  puts $channel [join $pins "\n"]
  close $channel
  note "detailed route stopped on [llength $pins] pins without access point, listed in $stuck_file"
  close $summary
  exit 3
}
set markers 0
if {[file exists $reports/${output}_drc.rpt]} {
  set drc [open $reports/${output}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
note "router violations: $markers"
set open_nets [llength [unrouted_nets]]
note "nets without wires after the route: $open_nets"
if {$open_nets} {
  error "electrical repair left $open_nets nets without wires"
}
check_antennas -report_file $reports/${output}_antennas.txt
if {$fillers} {
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement -verbose
}
global_connect
finish_stage $build/$output.odb

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$output.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/$output.spef
}
report_slack "electrical repair, extracted"
if {$hold_margin ne ""} {
  shift_case 1
  report_hold "electrical repair, extracted, shift"
  shift_case 0
}
set_max_transition 320 [current_design]
note "electrical repair: [llength [electrical_violators $reports/${output}_violators_after.txt]] pins over their limits after the route"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -corner slow \
  -fields {slew cap input_pins fanout} > $reports/${output}_setup_slow.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -corner fast > $reports/${output}_hold_fast.txt
close $summary
