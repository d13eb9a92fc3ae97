# route of listed nets again with V1 blockages around the clock gates' pin cuts (flow/pin_cuts.tcl), on the
# routed, extracted database after the electrical repair (scripts/eco_rounds.sh)
# ECO_INPUT and ECO_OUTPUT name databases in the build folder, each with its SPEF beside it. ECO_CUT_NETS names a
# file of nets, one a line with '#' comments, whose V1 cuts the rule deck flagged at a clock gate's pin cut on an
# earlier run of the same inputs (V1.S.2 in sign-off's drc). Their wires are destroyed and routed again while the
# blockages stand; every other net keeps its wire and guides. A run whose list is empty copies its input.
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

# the listed nets, each of which must exist and have a wire
set list_file $::env(ECO_CUT_NETS)
if {![file exists $list_file]} {
  error "cut repair: no list $list_file"
}
set channel [open $list_file]
set lines [split [read $channel] "\n"]
close $channel
set changed {}
foreach line $lines {
  set name [string trim [lindex [split $line #] 0]]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "cut repair: no net $name"
  }
  if {[$net getWire] eq "NULL"} {
    error "cut repair: net $name has no wire"
  }
  dict set changed $name $net
}
note "cut repair: [dict size $changed] listed nets"
if {![dict size $changed]} {
  note "nets without wires after the route: [llength [unrouted_nets]]"
  file copy -force $build/$input.odb $build/$output.odb
  file copy -force $build/$input.spef $build/$output.spef
  close $summary
  exit
}
report_slack "cut repair, before"

# nets of pins that stopped an earlier session of this stage (DRT-1231)
foreach net [pin_nets [list $stuck_file]] {
  dict set changed [$net getName] $net
}
note "cut repair: [dict size $changed] nets routed again"

set fillers [llength [lmap inst [$block getInsts] {
  expr {[string match FILLER* [[$inst getMaster] getName]] ? $inst : [continue]}
}]]
if {$fillers} {
  remove_fillers
}

destroy_wires [dict values $changed]
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 30 -congestion_report_file $reports/${output}_congestion.rpt
set blockages [add_pin_cut_blockages]
note "cut repair: [llength $blockages] V1 blockages while routing"
utl::teeStringBegin
set status [catch {detailed_route -output_drc $reports/${output}_drc.rpt -droute_end_iter 30 -verbose 1} message]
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
remove_pin_cut_blockages $blockages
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
  error "cut repair left $open_nets nets without wires"
}
check_antennas -report_file $reports/${output}_antennas.txt
if {$fillers} {
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement -verbose
}
global_connect
finish_stage $build/$output.odb

# extracted timing, in both modes for hold, as after the electrical repair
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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$output.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/$output.spef
}
report_slack "cut repair, extracted"
shift_case 1
note [format "cut repair, extracted, shift, fast: hold WNS %.1f ps" \
  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
shift_case 0
report_check_types -max_slew -max_capacitance -violators -corner slow > $reports/${output}_violators_after.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -corner slow \
  -fields {slew cap input_pins fanout} > $reports/${output}_setup_slow.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -corner fast > $reports/${output}_hold_fast.txt
close $summary
