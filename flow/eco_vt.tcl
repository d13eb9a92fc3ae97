# threshold swaps on the last repair round's routed database (scripts/eco_rounds.sh)
# Each round routes the whole design again, so its extracted setup misses paths that its estimate had met. The
# kit's L and SL flavours of a cell share their outline, pins and blockages and differ only in the implant layers,
# so a swap between them keeps every wire valid and needs no routing.
# ECO_VT_PHASE choose runs the repair and lists its swaps in a file, and apply makes them in a new session.
# repair_timing destroys the wires of every net on a swapped cell, and on a database read from disk it crashes
# in the global router's callback (grt::GlobalRouter::addDirtyNet) unless incremental global routing has been
# started. A plain swapMaster inside incremental global routing keeps the wires.
source flow/setup.tcl
source flow/eco_vt_check.tcl
source flow/eco_route.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set phase $::env(ECO_VT_PHASE)
set swap_list $build/${output}_swaps.txt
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
set summary [open $build/reports/${output}_summary.txt [expr {$phase eq "choose" ? "w" : "a"}]]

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

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

if {$phase eq "choose"} {
  # cells whose other flavour is barred keep their master
  # The hold delay cells (HB*xp*) are in the design, but their twins are barred with every xp cell, and the swap
  # then took a buffer of the other flavour, a cell of another function (run J: HB4xp67 to BUFx4).
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavour]} {
      continue
    }
    set twin $stem[expr {$flavour eq "L" ? "SL" : "L"}]
    foreach pattern $dont_use_cells {
      if {[string match $pattern $twin]} {
        $inst setDoNotTouch 1
        incr kept
        break
      }
    }
  }
  note "threshold swaps: $kept cells kept, their other flavour barred"
  report_slack "threshold swaps, before"
  repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_last_gasp
  check_flavour_swaps $before
  set channel [open $swap_list w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $before [$inst getName]]} {
      puts $channel [list [$inst getName] $master]
    }
  }
  close $channel
  close $summary
  exit
}

set hold_before [sta::worst_slack_scene [sta::find_scene fast] min]
set channel [open $swap_list]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[ord::get_db] findMaster $master] eq "NULL"} {
    error "$swap_list: no $name or $master"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
}
close $channel
set swapped [check_flavour_swaps $before]
note "threshold swaps: $swapped cells"
set open_nets [llength [unrouted_nets]]
note "nets without wires after the swaps: $open_nets"
if {$open_nets} {
  error "threshold swaps left $open_nets nets without wires"
}
report_slack "threshold swaps, on the round's parasitics"

# A faster cell also shortens hold paths through it. A loss under 0.5 ps on a hold miss that was there before
# the swaps is let through, since the ECO level's hold repair follows and sign-off judges both levels; on the
# ECO level of run E5 the swaps took FF hold from -5.9 ps to a value that also rounds to -5.9 ps.
set hold_after [sta::worst_slack_scene [sta::find_scene fast] min]
if {$hold_after < 0 && $hold_after < $hold_before - 0.5e-12} {
  error [format "threshold swaps took FF hold from %.2f to %.2f ps" [expr {1e12 * $hold_before}] [expr {1e12 * $hold_after}]]
}
note [format "threshold swaps: FF hold from %.2f to %.2f ps" [expr {1e12 * $hold_before}] [expr {1e12 * $hold_after}]]

finish_stage $build/$output.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$output.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/$output.spef
}
report_slack "threshold swaps, extracted"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -corner slow \
  -fields {slew cap input_pins fanout} > $build/reports/${output}_setup_slow.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -corner fast > $build/reports/${output}_hold_fast.txt
close $summary
