source flow/setup.tcl
read_timing
read_db $build/4_2_shift.odb
set_dont_use $dont_use_cells
set_parasitics
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
file mkdir $build/reports
set reports $build/reports
set summary [open $reports/5_1_grt_summary.txt w]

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

proc cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# signal layers
# M8 and M9 carry the chip's power, so nothing routes above M7. M1 holds the cell pins and rails. The global
# router gives the clock layers to the tree's inner nets only and routes the leaf nets as signals, each net
# at its own non-default rule.
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 and M3 hold the pin access and are the most resistive signal layers, and at one adjustment for every layer
# they took 46% and 57% of their room against 15% to 33% above, with the longest nets among them. Their room is
# cut harder, so that long nets rise to M4 to M7.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15

# global route
# Without -allow_congestion an overflow stops the stage here, ahead of hours of detailed routing.
global_route -congestion_iterations 30 -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "global route"

# repair on the global routes
# The repair runs inside incremental global routing, so only the changed nets get new routes and the guides
# that the detailed router follows are the ones repaired on. A full route after each of two repairs moved other
# nets far enough to leave setup at -120.2 ps on run I's database, where one incremental repair of the same
# routes reached -18.7 ps. A second incremental repair overflowed the routes there (GRT-0116).
# Setup repair skips buffer removal, because on run J's database a removal made the incremental router's edge
# usage wrap to 65535 and stop the stage (GRT-0228). With that alone skipped the repaired routes read -77.3 ps
# there, and with pin swaps and gate clones skipped as well, so that no move but buffering adds a net, -23.5 ps.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 50 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
set cells_before [cell_count]
if {[catch {repair_hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 10} message]} {
  note "hold repair stopped: $message"
}
note "global route hold repair: [expr {[cell_count] - $cells_before}] buffers"
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repaired.rpt
estimate_parasitics -global_routing
report_slack "repaired"

# antennas
set antenna_violations [check_antennas -report_file $reports/5_1_grt_antennas.txt]
if {$antenna_violations > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_antennas -report_file $reports/5_1_grt_antennas_repaired.txt
}

note "cells [cell_count]"
close $summary
global_connect
finish_stage $build/5_1_grt.odb
