# one repair round on a routed, extracted database (scripts/eco_rounds.sh runs the rounds)
# ECO_INPUT and ECO_OUTPUT name databases in the build folder, each with its SPEF beside it; ECO_MODE is func or
# shift; ECO_ROUND names the round in the summary. With ECO_RESUME set to 1, the session starts from the round's
# repaired database and routes its nets again, together with the nets on the pins in the stuck list. With
# ECO_ROUTE full, the first session ends with status 4 once the repaired database is written, and the second
# repairs on new global routes before it routes the whole design.
source flow/setup.tcl
source flow/eco_route.tcl
source flow/pin_cuts.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set mode $::env(ECO_MODE)
set round $::env(ECO_ROUND)
# ECO_ROUTE is changed (only the round's nets are routed again) or full (the whole design, from its guides).
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "changed"}]
set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) eq "1"}]
set placed $build/${output}_placed.odb
set route_list $build/${output}_nets.txt
set stuck_file $build/${output}_stuck.txt
read_timing
read_db [expr {$resume ? $placed : "$build/$input.odb"}]
set_dont_use $dont_use_cells
set_parasitics
set ::clock_tree_built 1

# The port budgets count from the registers' mean clock arrival, so the SPEF is read ahead of the constraints
# to find the same reference register as sign-off, and once more after them for the port loads. A full route's
# second session destroys every wire and works on estimates alone, since a session with extracted parasitics
# stops repair on estimated ones (EST-0104).
set extracted_session [expr {!$resume || $route_mode ne "full"}]
if {$extracted_session} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$input.spef
  }
}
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
if {$extracted_session} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$input.spef
  }
}

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $build/reports
set reports $build/reports
set summary [open $reports/${output}_summary.txt [expr {$resume ? "a" : "w"}]]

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

# SRAM clock lead
# Each SRAM's lead is the mean clock arrival of the registers that launch into its inputs less the arrival at
# its clock pin, at the slow corner, as the project's layout figures measure it.
proc sram_launchers {} {
  set launchers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set data_pins {}
    foreach pin [get_pins $name/*] {
      if {[get_property $pin direction] eq "input" && [get_property $pin name] ne "clk"} {
        lappend data_pins $pin
      }
    }
    dict set launchers $name [lmap cell [get_fanin -to $data_pins -startpoints_only -flat -only_cells] {get_full_name $cell}]
  }
  return $launchers
}

proc sram_leads {launchers} {
  set registers {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set registers [get_full_name [$pin instance]] [dict get $corners slow]
  }
  set leads {}
  dict for {name cells} $launchers {
    set times {}
    foreach cell $cells {
      if {[dict exists $registers $cell]} {
        lappend times [dict get $registers $cell]
      }
    }
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name/clk] vertices] 0] rise 1]
    if {![llength $times] || ![dict exists $arrival clk slow]} {
      error "$name: no launching register or no clock arrival"
    }
    dict set leads $name [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [dict get $arrival clk slow]}]
  }
  return $leads
}

# Only new and resized cells move in legalisation, so that routed neighbours keep their wires.
proc legalize_changed {before} {
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  return $changed
}

if {!$resume} {
  report_slack "round $round, before repair"

  # no round on a database that meets
  # A round in full mode routes the whole design again, so one that starts from met timing can only lose it.
  if {[met]} {
    file copy -force $build/$input.odb $build/$output.odb
    file copy -force $build/$input.spef $build/$output.spef
    note "round $round: setup and hold met on the extracted wires, database kept"
    note "nets without wires after the route: [llength [unrouted_nets]]"
    note "cells changed: 0"
    note "met: yes"
    close $summary
    exit
  }

  # cells before the round
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
  }

  # repair on the extracted parasitics
  # The round routes the whole design again, which moved the worst setup slack by 15 ps from its estimate in
  # run E2's first round, so setup and hold are repaired with margins. Repair runs outside incremental global
  # routing, whose restore of a tried move underflows an edge's usage in this design (GRT-0228).
  set setup_margin 15
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin

  # clock delay at registers behind input ports
  # Repair cannot shorten some paths from an input port (the credit update behind axi_wready), and their
  # capturing registers are clocked ahead of the reference register of the port budgets. Such a register's clock
  # is delayed by one buffer where its own paths out have setup slack and its data input has hold slack to spare.
  set port_captures {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $setup_margin] {
    set start [get_full_name [get_property $path_end startpoint]]
    if {[llength [get_ports -quiet $start]]} {
      lappend port_captures [get_full_name [get_property $path_end endpoint]] $start [get_property $path_end slack]
    }
  }
  set delayed {}
  foreach {endpoint start slack} $port_captures {
    set inst [get_cells -of_objects [get_pins $endpoint]]
    set clock_pin [get_pins -of_objects $inst -filter "name == CLK"]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    if {[llength $clock_pin] != 1 || ![llength $outputs]} {
      continue
    }
    set need [expr {$setup_margin - $slack}]
    set out_slack [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
    set hold_slack [get_property [get_pins $endpoint] slack_min]
    note [format "round $round: port capture %s from %s: slack %.1f, paths out %.1f, hold %.1f" [get_full_name $inst] $start \
      $slack $out_slack $hold_slack]
    if {$out_slack > $need + 50 && $hold_slack > $need + 10} {
      dict lappend delayed [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
    }
  }
  set skew_count 0
  dict for {net pins} $delayed {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets $net] -load_pins [get_pins $pins] \
      -buffer_name port_skew_${round}_$skew_count -net_name port_skew_net_${round}_$skew_count
    note "round $round: port_skew_${round}_$skew_count delays the clock of [llength $pins] registers on $net"
    incr skew_count
  }
  if {$skew_count} {
    repair_timing -setup -setup_margin $setup_margin
  }
  report_slack "round $round, setup repaired"

  if {[catch {repair_hold -hold_margin 10 -setup_margin 0} message]} {
    note "hold repair stopped: $message"
  }

  set changed [legalize_changed $before]

  # clock rule on the clock layers only, and none on the nets into the leaf drivers
  # The tree's rule doubled the spacing on every layer, and all five V1.S.2 markers of run E lay on VIA12s of
  # clock nets where their wires taper into a pin. Clock nets are routed on M4 to M7, so the rule keeps double
  # spacing there and the default below, where the wires only reach their pins. In run E3 the four markers
  # stayed, each on a VIA12 of a net that the tree builder names clknet_leaf (the nets that end on the leaf
  # drivers' inputs), the only nets with a rule that reach cell pins in numbers. Those nets are short, so they
  # lose the rule; the trunk above them keeps it. The round routes every net again.
  set spaced [$block findNonDefaultRule clock_spaced]
  set upper [$block findNonDefaultRule clock_upper]
  if {$route_mode eq "full" && $spaced ne "NULL"} {
    if {$upper eq "NULL"} {
      create_ndr -name clock_upper -spacing {M1 *1 M2 *1 M3 *1 M4 *2 M5 *2 M6 *2 M7 *2 M8 *1 M9 *1}
      set upper [$block findNonDefaultRule clock_upper]
    }
    set upper_nets 0
    set plain_nets 0
    foreach net [$block getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne $spaced && $rule ne $upper} {
        continue
      }
      if {[string match clknet_leaf_* [$net getName]]} {
        $net setNonDefaultRule NULL
        incr plain_nets
      } else {
        $net setNonDefaultRule $upper
        incr upper_nets
      }
    }
    note "round $round: $upper_nets clock nets under the clock-layer rule, $plain_nets nets into leaf drivers without a rule"
  }

  # SRAM clock buffers onto other tree nets
  # The tree stage hangs each SRAM's clock buffer from the tree net near it whose driver puts the SRAM about
  # 40 ps ahead of its launching registers, judged at the driver's output without the wire to the buffer. In
  # run E3, u_staging0.macro led by -0.9 ps: its buffer is one of six SRAM buffers on clknet_4_11__leaf_clk (25
  # loads), 76 ps after that net driver's input. An SRAM that leads by less than 10 ps or more than 90 ps has
  # its buffer moved to the tree net within 100 um whose lead comes nearest 40 ps. Each candidate is judged on
  # placement-estimated wires against the buffer's present net in the same estimate, and the difference is added
  # to the extracted lead. This is the last step of the first session, since no repair can follow placement
  # estimates in a session with extracted parasitics (EST-0104).
  set launchers [sram_launchers]
  set leads [sram_leads $launchers]
  set late {}
  dict for {name lead} $leads {
    note [format "round $round: %s leads by %.1f ps" $name [expr {1e12 * $lead}]]
    if {$lead < 10e-12 || $lead > 90e-12} {
      lappend late $name
    }
  }
  if {[llength $late] && $route_mode eq "full"} {
    # tree nets with the slow arrival at their driver's output
    set tree_nets {}
    foreach inst [$block getInsts] {
      if {[string match clkbuf* [$inst getName]]} {
        set arrival [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/Y] vertices] 0] rise 1]
        if {[dict exists $arrival clk slow]} {
          dict set tree_nets [[$inst findITerm Y] getNet] [dict get $arrival clk slow]
        }
      }
    }
    estimate_parasitics -placement
    set estimated [sram_leads $launchers]
    set radius [expr {100 * [$block getDbUnitsPerMicron]}]
    foreach name $late {
      set clock_net [[[$block findInst $name] findITerm clk] getNet]
      set buffer [[$clock_net getFirstOutput] getInst]
      set buffer_input [$buffer findITerm A]
      set present [$buffer_input getNet]
      lassign [$buffer getLocation] bx by
      set extracted [dict get $leads $name]
      set best [list [expr {abs($extracted - 40e-12)}] $present $extracted]
      # A net whose driver switches later than the present net's can only make the lead smaller or keep it.
      set present_arrival [expr {[dict exists $tree_nets $present] ? [dict get $tree_nets $present] : 1}]
      dict for {net arrival} $tree_nets {
        lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
        if {$net eq $present || abs($dx - $bx) + abs($dy - $by) > $radius || \
          ($extracted < 10e-12 && $arrival >= $present_arrival) || ($extracted > 90e-12 && $arrival <= $present_arrival)} {
          continue
        }
        $buffer_input disconnect
        $buffer_input connect $net
        estimate_parasitics -placement
        set lead [expr {$extracted + [dict get [sram_leads [dict create $name [dict get $launchers $name]]] $name] \
          - [dict get $estimated $name]}]
        note [format "round $round: %s on %s would lead by %.1f ps" $name [$net getName] [expr {1e12 * $lead}]]
        if {abs($lead - 40e-12) < [lindex $best 0]} {
          set best [list [expr {abs($lead - 40e-12)}] $net $lead]
        }
      }
      $buffer_input disconnect
      $buffer_input connect [lindex $best 1]
      note [format "round $round: %s on %s (was %s), lead %.1f ps expected" [$buffer getName] [[lindex $best 1] getName] \
        [$present getName] [expr {1e12 * [lindex $best 2]}]]
    }
  }

  # wires of every net on a changed cell are routed again, and nets that have none
  set rerouted {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  # Pin swaps and the SRAM clock moves change nets without changing a cell. On run K such a net kept its old
  # wire in a route of the changed nets, and the router stopped on it (DRT-0206).
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name] || \
      [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]])} {
      dict set rerouted $name $net
    }
  }
  set unrouted [unrouted_nets]
  foreach net $unrouted {
    dict set rerouted [$net getName] $net
  }
  note "round $round: [llength $changed] cells added or resized, [llength $unrouted] nets without wires,\
    [dict size $rerouted] nets routed again"
  set changed_count [llength $changed]
  write_db $placed
  set channel [open $route_list w]
  puts $channel $changed_count
  puts $channel [join [dict keys $rerouted] "\n"]
  close $channel
  file delete $stuck_file
  if {$route_mode eq "full"} {
    close $summary
    exit 4
  }
} else {
  set channel [open $route_list]
  set names [lassign [split [string trim [read $channel]] "\n"] changed_count]
  close $channel
  set rerouted {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$route_list: no net $name"
    }
    dict set rerouted $name $net
  }
  # repair on the round's own global routes
  # A full route starts from a new global route, which in run E3 lengthened nets that the repair had sized on
  # the old wires (lane-to-staging data nets from 28.8 to 50.0 fF), and took setup from +15.3 ps in the
  # estimate to -34.2 ps and slew from 12 to 42 pins. This session therefore routes globally and repairs on
  # those routes as the global-route stage does.
  # Global routes read optimistic on this design: run E3's round read -23.6 ps of setup and a worst slew pin of
  # 330 ps on them, against -34.2 ps and 671 ps extracted from the same placement. Setup is therefore repaired
  # to a wide margin, slew and capacitance too, and hold to a small one.
  if {$route_mode eq "full"} {
    set before_global {}
    foreach inst [$block getInsts] {
      dict set before_global [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    # The resizer builds its trees from the global routes of nets without wires only (RSZ-0074 otherwise).
    destroy_wires [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : $net}}]
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.4
    set_global_routing_layer_adjustment M4-M7 0.15
    global_route -congestion_iterations 30 -congestion_report_file $reports/${output}_congestion_round.rpt
    estimate_parasitics -global_routing
    # the port budgets again, from the estimated clock
    if {$mode eq "func"} {
      read_constraints
    }
    report_slack "round $round, global route"

    # One repair only: each new global route moves many other nets, and on run E's database a second repair and
    # route took setup on the global routes from -3.1 to -11.2 ps and FF hold from +0.9 to -22.7 ps.
    # The repair runs inside incremental global routing, as in the global-route stage (flow/grt_repair.tcl), so
    # that the detailed router follows the guides that were repaired on. On run K's database a full global route
    # after the repair took setup at SS from -4.0 ps, as repaired, to -803.0 ps.
    global_route -start_incremental
    repair_design -slew_margin 30 -cap_margin 20
    repair_timing -setup -setup_margin 25 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
    if {[catch {repair_hold -hold_margin 5 -setup_margin 0} message]} {
      note "hold repair on global routes stopped: $message"
    }
    set global_changed [legalize_changed $before_global]
    global_route -end_incremental -congestion_report_file $reports/${output}_congestion_repaired.rpt
    estimate_parasitics -global_routing
    report_slack "round $round, repaired on global routes"
    note "round $round: [llength $global_changed] cells added or resized on the global routes"
    incr changed_count [llength $global_changed]
  }
}

# The nets on pins that the router found without access point in this round, or in an earlier run of the same
# database (ECO_STUCK_PINS), are routed again from the start.
set stuck_lists [expr {[info exists ::env(ECO_STUCK_PINS)] ? $::env(ECO_STUCK_PINS) : ""}]
set stuck [pin_nets [concat [split [string trim $stuck_lists]] [list $stuck_file]]]
foreach net $stuck {
  dict set rerouted [$net getName] $net
}
note "round $round: [llength $stuck] nets on pins without access point, [dict size $rerouted] nets routed in all"
if {[dict size $rerouted]} {
  set cut_blockages [add_pin_cut_blockages]
  set markers [route_changed_nets [dict values $rerouted] $reports/${output}_drc.rpt $stuck_file $route_mode \
    [expr {$route_mode eq "full"}]]
  remove_pin_cut_blockages $cut_blockages
} else {
  set markers 0
  file delete $reports/${output}_drc.rpt
}
note "nets without wires after the route: [llength [unrouted_nets]]"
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
note "cells changed: $changed_count"
note "met: [expr {[met] ? "yes" : "no"}]"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -corner slow \
  -fields {slew cap input_pins fanout} > $reports/${output}_setup_slow.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -corner fast > $reports/${output}_hold_fast.txt
close $summary
