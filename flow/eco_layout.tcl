source flow/setup.tcl
source flow/eco_cones.tcl
source flow/eco_route.tcl
source flow/pin_cuts.tcl
read_timing
read_db $build/results/final.odb
set_dont_use $dont_use_cells
set_parasitics
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set eco $build/eco
foreach folder {results reports cones} {
  file mkdir $eco/$folder
}
set reports $eco/reports
set summary [open $reports/eco_layout_summary.txt w]
set started [clock seconds]

proc note {line} {
  set line [format "%5.1f min  %s" [expr {([clock seconds] - $::started) / 60.0}] $line]
  puts $line
  puts $::summary $line
  flush $::summary
}

proc report_slack {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    note [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

proc physical {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match TAPCELL* $name] || [string match FILLER* $name]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the instance of the database that holds a cell of the frozen netlist
proc frozen_inst {cell} {
  global old_register block
  if {[info exists old_register($cell)]} {
    set cell $old_register($cell)
  }
  return [$block findInst $cell]
}

proc in_database {net} {
  global old_driver block
  lassign $old_driver($net) cell pin
  if {$cell eq ""} {
    return [expr {[$block findBTerm $pin] ne "NULL"}]
  }
  set inst [frozen_inst $cell]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    return 0
  }
  return [expr {[[$inst findITerm $pin] getNet] ne "NULL"}]
}

# The database net of a frozen net, taken at its driver. An input port is taken behind the buffer that the
# flow put on it.
proc database_net {net} {
  global old_driver old_master block
  lassign $old_driver($net) cell pin
  if {$cell ne ""} {
    return [[[frozen_inst $cell] findITerm $pin] getNet]
  }
  set net [[$block findBTerm $pin] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![info exists old_master([$inst getName])]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# frozen and changed netlists
set frozen_netlist $build/orfs/results/asap7/anafi_xfb/base/1_2_yosys.v
set changed_netlist $eco/orfs/results/asap7/anafi_xfb/base/1_2_yosys.v
eco_read_netlist $frozen_netlist old
eco_read_netlist $changed_netlist new
note "netlists: [array size old_master] frozen cells, [array size new_master] changed cells"

# what changed
set libraries [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_LVT_SS_nldm_2*.lib*]]
set changes [eco_changes in_database $eco/cones $libraries]
set endpoints [dict get $changes endpoints]
set added [dict get $changes added]
set removed [dict get $changes removed]
set clocks [dict get $changes clocks]
note "changes: [llength $endpoints] endpoints of [dict get $changes structural] differing in structure,\
  [llength $added] registers or gates added, [llength $removed] removed, [llength $clocks] clocks moved"
foreach endpoint $endpoints {
  lassign $endpoint cell pin
  puts $summary "  endpoint [expr {$cell eq "" ? $pin : "$cell/$pin"}]"
}
foreach cell [dict get $changes added] {
  if {[eco_kind $new_master($cell)] eq "macro"} {
    error "macro $cell is not in the frozen netlist"
  }
}

# patch logic
set needed [lmap endpoint $endpoints {lindex $endpoint 2}]
foreach cell $added {
  foreach {pin net} [eco_input_pins new $cell] {
    if {$pin ni {CLK SE}} {
      lappend needed [eco_canonical new $net]
    }
  }
}
set patch [eco_write_patch $needed $eco/cones $libraries]
note "patch: [dict size [dict get $patch outputs]] outputs, [array size patch_master] cells"

# state before the edits
# Fillers are taken out for legalization and the rows filled again after the route.
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
set dont_touch {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend dont_touch $inst
  }
}

# new nets and cells
set released {}
set eco_cells {}
proc eco_net {name} {
  global block eco_nets
  if {![info exists eco_nets($name)]} {
    set net_name "eco_[string trimleft $name _]"
    if {[$block findNet $net_name] ne "NULL"} {
      error "net $net_name exists already"
    }
    set eco_nets($name) [odb::dbNet_create $block $net_name]
  }
  return $eco_nets($name)
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set previous [$iterm getNet]
  if {$previous ne "NULL"} {
    lappend ::released [$previous getName]
    $iterm disconnect
  }
  $iterm connect $net
}

# added registers become scan flops, as in the scan swap
set master_of {}
foreach cell $added {
  set master $new_master($cell)
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master -> drive flavour]} {
    set master SDFHx${drive}_ASAP7_75t_$flavour
  }
  # An added clock gate takes the leaf drive that the clock tree gives a cluster of its size. The x1 gate of
  # synthesis gave 32 registers a 280 ps clock slew and a late edge, and hold repair then delayed their data.
  if {[eco_kind $master] eq "gate" && [regexp {^ICG[^_]*_ASAP7_75t_(.*)$} $master -> flavour]} {
    set count [llength $new_loads([lindex [eco_output_nets new $cell] 0])]
    set master [expr {$count <= 4 ? "ICGx2" : "ICGx8DC"}]_ASAP7_75t_$flavour
  }
  set name [expr {[info exists new_register($cell)] ? $new_register($cell) : $cell}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lappend eco_cells $inst
  dict set master_of $cell $inst
  foreach {pin net} [eco_output_pins new $cell] {
    connect $inst $pin [eco_net $net]
    if {[eco_kind $new_master($cell)] eq "gate"} {
      [eco_net $net] setSigType CLOCK
    }
  }
}

# a patch input is a frozen net or an output of an added cell
proc patch_input_net {port} {
  global patch eco_nets
  set signal [dict get $patch inputs $port]
  lassign $signal kind name
  if {$kind eq "frozen"} {
    return [database_net $name]
  }
  set net [eco_pin_net new $kind $name]
  return [eco_net [eco_canonical new $net]]
}

# Yosys writes an output that equals another net as an assignment, so the outputs and the nets they are
# assigned from share one database net.
proc patch_root {net} {
  global patch_alias
  while {[info exists patch_alias($net)]} {
    set net $patch_alias($net)
  }
  return $net
}

array set root_output {}
foreach {port net} [dict get $patch outputs] {
  set root [patch_root $port]
  if {[dict exists $patch inputs $root]} {
    set eco_nets($net) [patch_input_net $root]
  } elseif {[info exists root_output($root)]} {
    set eco_nets($net) [eco_net $root_output($root)]
  } else {
    set root_output($root) $net
  }
}

proc patch_net {net} {
  global patch root_output
  set net [patch_root $net]
  if {[dict exists $patch inputs $net]} {
    return [patch_input_net $net]
  }
  if {[info exists root_output($net)]} {
    return [eco_net $root_output($net)]
  }
  return [eco_net patch$net]
}

set copy_count 0
foreach cell [lsort [array names patch_master]] {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $patch_master($cell)] "eco_[string trimleft $cell _]"]
  lappend eco_cells $inst
  foreach {pin net} $patch_pins($cell) {
    connect $inst $pin [patch_net $net]
  }
  incr copy_count
}

# the net that a new netlist's net takes in the database
proc target_net {net} {
  global eco_match
  set net [eco_canonical new $net]
  if {$eco_match($net) ne ""} {
    return [database_net $eco_match($net)]
  }
  return [eco_net $net]
}

# inputs of the added cells
foreach cell $added {
  set inst [dict get $master_of $cell]
  foreach {pin net} [eco_input_pins new $cell] {
    if {$pin ni {CLK SE}} {
      connect $inst $pin [target_net $net]
    }
  }
}

# changed endpoints
# A port keeps its output buffer, whose input is moved.
foreach endpoint $endpoints {
  lassign $endpoint cell pin net
  if {$cell ne ""} {
    connect [frozen_inst $cell] $pin [target_net $net]
    continue
  }
  set port_net [[$block findBTerm $pin] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && ![info exists old_master([[$driver getInst] getName])] && \
    [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    connect [$driver getInst] A [target_net $net]
  } else {
    error "output port $pin has no buffer of its own"
  }
}
note "netlist edits: [llength $added] cells added, $copy_count patch cells, [llength $endpoints] endpoints moved"

# leaf clock drivers by source: the clock port's leaf buffers, and each clock gate with its copies
set leaf_drivers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clock_leaf_* [$inst getName]] && [string match BUF* $master]} {
    dict lappend leaf_drivers clk $inst
  } elseif {[string match ICG* $master]} {
    dict lappend leaf_drivers [regsub {_copy[0-9]+$} [$inst getName] {}] $inst
  }
}

proc nearest {insts point} {
  set best ""
  foreach inst $insts {
    set gap [distance [centre $inst] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  return $best
}

# where a cell goes: the middle of the placed pins on its nets
proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$iterm getMTerm] eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {SE SI CLK}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        lassign [centre $cell] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return ""
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# The room that global placement kept beside the staging column, half filled. A new cell whose pins lie
# within reach of it goes there, the rest beside their pins.
set staging {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    lappend staging [$box xMin] [$box yMin] [$box yMax]
  }
}
set room_x1 [expr {[tcl::mathfunc::min {*}[lmap {x y0 y1} $staging {set x}]] - [ord::microns_to_dbu 2.0]}]
set room_x0 [expr {$room_x1 - [ord::microns_to_dbu 24.0]}]
set room_y0 [tcl::mathfunc::min {*}[lmap {x y0 y1} $staging {set y0}]]
set room_y1 [tcl::mathfunc::max {*}[lmap {x y0 y1} $staging {set y1}]]
set room_reach [ord::microns_to_dbu 40.0]

proc into_room {point} {
  global room_x0 room_x1 room_y0 room_y1 room_reach
  lassign $point x y
  set room_x [expr {min(max($x, $room_x0), $room_x1)}]
  set room_y [expr {min(max($y, $room_y0), $room_y1)}]
  if {[distance $point [list $room_x $room_y]] > $room_reach} {
    return $point
  }
  return [list $room_x $room_y]
}

# placement targets, three rounds so that chains of new cells spread between their fixed ends
set targets {}
foreach inst $eco_cells {
  $inst setPlacementStatus NONE
}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $eco_cells {
    set point [pin_centre $inst]
    if {$point ne ""} {
      dict set targets $inst [into_room $point]
    }
  }
  foreach inst $eco_cells {
    if {![dict exists $targets $inst]} {
      dict set targets $inst [list [expr {($room_x0 + $room_x1) / 2}] [expr {($room_y0 + $room_y1) / 2}]]
    }
    $inst setLocation {*}[dict get $targets $inst]
    $inst setPlacementStatus PLACED
  }
}

# spares of the same function near the target take a patch cell's place
set spares {}
foreach inst [$block getInsts] {
  if {[string match eco_spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]] && \
    ![string match SDF* [[$inst getMaster] getName]]} {
    dict lappend spares [eco_function [[$inst getMaster] getName]] $inst
  }
}
set spare_reach [ord::microns_to_dbu 10.0]
set spares_used 0
set kept {}
foreach inst $eco_cells {
  set function [eco_function [[$inst getMaster] getName]]
  if {![dict exists $spares $function] || [string match SDF* $function] || $function eq "ICG"} {
    lappend kept $inst
    continue
  }
  set spare [nearest [dict get $spares $function] [centre $inst]]
  if {[distance [centre $spare] [centre $inst]] > $spare_reach} {
    lappend kept $inst
    continue
  }
  dict set spares $function [lsearch -all -inline -not -exact [dict get $spares $function] $spare]
  $spare setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    connect $spare $pin $net
  }
  odb::dbInst_destroy $inst
  lappend kept $spare
  incr spares_used
}
set eco_cells $kept
note "placement targets: $spares_used spares taken"

# clocks of added and moved registers and gates
# A register goes to the nearest leaf driver of its clock source that has room and lies within half a leaf
# cluster's span. The closed tree's leaf clusters hold up to 32 registers within 28 um (flow/clock_leaves.tcl).
# Where no such driver exists, a new copy of the nearest driver is placed among the registers that need it.
# The nearest driver alone put 21 added registers on one leaf buffer on run E4 (61.8 ps of clock slew at TT
# against 60 ps), and the nearest driver with room lay far enough away on run J to give 109.9 ps.
set leaf_limit 32
set leaf_reach [ord::microns_to_dbu 14.0]
set leaf_copies {}

proc driver_output {driver} {
  return [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
}

proc leaf_copy {source model point} {
  global block leaf_drivers leaf_copies eco_cells
  set base [expr {$source eq "clk" ? "clock_leaf_" : "${source}_copy"}]
  set index 1
  while {[$block findInst $base$index] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block [$model getMaster] $base$index]
  set net [odb::dbNet_create $block ${base}net$index]
  $net setSigType CLOCK
  foreach iterm [$model getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$inst findITerm $pin] connect [$iterm getNet]
    }
  }
  [$inst findITerm [driver_output $inst]] connect $net
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  dict lappend leaf_drivers $source $inst
  lappend leaf_copies $inst
  lappend eco_cells $inst
  note "clock source $source: no leaf driver with room within reach, [$inst getName] added beside [$model getName]"
  return $inst
}

proc clock_net {source point} {
  global leaf_drivers leaf_limit leaf_reach added
  set reach [expr {$source in $added ? 1 << 40 : $leaf_reach}]
  if {![dict exists $leaf_drivers $source]} {
    error "no leaf driver for clock source $source"
  }
  set drivers [dict get $leaf_drivers $source]
  set near {}
  foreach driver $drivers {
    set net [[$driver findITerm [driver_output $driver]] getNet]
    if {($net eq "NULL" || [llength [$net getITerms]] - 1 < $leaf_limit) && \
      [distance [centre $driver] $point] <= $reach} {
      lappend near $driver
    }
  }
  if {[llength $near]} {
    set driver [nearest $near $point]
  } else {
    set driver [leaf_copy $source [nearest $drivers $point] $point]
  }
  dict set ::loaded_drivers $driver 1
  return [[$driver findITerm [driver_output $driver]] getNet]
}

# A driver that gains registers takes the drive that the closed tree gives a cluster of its new size
# (flow/clock_leaves.tcl). The x2 leaf buffer of a small cluster took 27 added registers on run J's
# database, and their clock slew at SS came to 145.6 ps on placement parasitics.
proc leaf_drive {driver} {
  set loads [expr {[llength [[[$driver findITerm [driver_output $driver]] getNet] getITerms]] - 1}]
  regexp {^(ICG|BUF)[^_]*_ASAP7_75t_(.*)$} [[$driver getMaster] getName] -> kind flavour
  if {$kind eq "ICG"} {
    set name [expr {$loads <= 4 ? "ICGx2" : "ICGx8DC"}]_ASAP7_75t_$flavour
  } else {
    set name [expr {$loads <= 4 ? "BUFx2" : "BUFx12f"}]_ASAP7_75t_$flavour
  }
  if {$name ne [[$driver getMaster] getName]} {
    $driver swapMaster [[ord::get_db] findMaster $name]
    if {$driver ni $::eco_cells} {
      lappend ::eco_cells $driver
    }
    note "clock leaves: [$driver getName] sized to $name for $loads registers"
  }
}
set loaded_drivers {}

proc nearest_pin_net {master_pattern pin point} {
  global block
  set best ""
  foreach inst [$block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [$inst findITerm $pin] ne "NULL" && \
      [[$inst findITerm $pin] getNet] ne "NULL" && [$inst isPlaced]} {
      set gap [distance [centre $inst] $point]
      if {$best eq "" || $gap < $best_gap} {
        set best [[$inst findITerm $pin] getNet]
        set best_gap $gap
      }
    }
  }
  return $best
}

foreach cell [concat $added $clocks] {
  set inst [expr {[dict exists $master_of $cell] ? [dict get $master_of $cell] : [frozen_inst $cell]}]
  set clock_pin [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "clk"}]
  set source [eco_clock_source new [eco_pin_net new $cell $clock_pin]]
  if {[eco_kind $new_master($cell)] eq "gate"} {
    # an added gate hangs on the tree where the nearest gate does
    connect $inst CLK [nearest_pin_net ICG* CLK [centre $inst]]
    connect $inst SE [nearest_pin_net ICG* SE [centre $inst]]
    dict set leaf_drivers $cell [list $inst]
  } elseif {$source ni [concat clk $added] && ![dict exists $leaf_drivers $source]} {
    error "clock source $source of $cell is neither the clock port nor a gate"
  }
}
foreach cell [concat $added $clocks] {
  if {[eco_kind $new_master($cell)] ne "register"} {
    continue
  }
  set inst [expr {[dict exists $master_of $cell] ? [dict get $master_of $cell] : [frozen_inst $cell]}]
  set source [eco_clock_source new [eco_pin_net new $cell CLK]]
  connect $inst CLK [clock_net $source [centre $inst]]
}

foreach driver [dict keys $loaded_drivers] {
  leaf_drive $driver
}

# leaf copies to the middle of their registers
foreach inst $leaf_copies {
  set points [lmap iterm [[[$inst findITerm [driver_output $inst]] getNet] getITerms] {
    expr {[$iterm getInst] ne $inst ? [centre [$iterm getInst]] : [continue]}
  }]
  $inst setLocation [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    connect $inst CLK [nearest_pin_net ICG* CLK [centre $inst]]
  }
}
note "clock leaves: [llength $leaf_copies] driver copies added"

# An added gate goes to the middle of the registers that it clocks, as the leaf drivers of the closed tree
# do. Placed by its enable alone it sat away from them, and the late, slow edge at their clock pins made hold
# repair delay their data.
foreach cell $added {
  if {[eco_kind $new_master($cell)] ne "gate"} {
    continue
  }
  set inst [dict get $master_of $cell]
  set points [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    expr {[$iterm getInst] ne $inst ? [centre [$iterm getInst]] : [continue]}
  }]
  if {[llength $points]} {
    $inst setLocation [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    [$inst findITerm CLK] disconnect
    connect $inst CLK [nearest_pin_net ICG* CLK [centre $inst]]
  }
}

# added flops join the scan chains, each in front of a nearby scan flop
# The chains are walked from their scan inputs with the project's tracer (scripts/scan_chains.tcl). An added
# flop takes the net at its neighbour's scan input, which may come through a hold buffer, and drives that input
# itself. The first version put each added flop behind its neighbour on the neighbour's output net and moved only
# the scan inputs on that net, so a chain forked wherever a buffer stood between two flops (chains 8 and 9 on
# run E4). Each chain takes at most its share of the added flops, so that the chains stay balanced.
source scripts/scan_chains.tcl
array unset ::on_chain
set chain_of {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [walk_chain $block $chain] length inversion flops problem
  if {$problem ne ""} {
    error "scan chain $chain of the closed database: $problem"
  }
  foreach flop $flops {
    dict set chain_of $flop $chain
  }
}
# An added flop takes the scan-enable net of the nearest scan flop whose net is below the largest load count
# of the closed tree. On run J it took its chain neighbour's net, which could lie 70 um away, and one such net
# reached 82 pins and 390 ps of slew at SS.
set enable_loads {}
set enable_of {}
foreach flop [dict keys $chain_of] {
  set net [[$flop findITerm SE] getNet]
  if {$net ne "NULL"} {
    dict set enable_of $flop $net
    dict set enable_loads $net [llength [$net getITerms]]
  }
}
set enable_limit [tcl::mathfunc::max {*}[dict values $enable_loads]]
proc enable_net {point} {
  global enable_loads enable_limit enable_of
  set open_flops [dict keys [dict filter $enable_of script {flop net} {
    expr {[dict get $enable_loads $net] < $enable_limit}
  }]]
  set net [dict get $enable_of [nearest $open_flops $point]]
  dict incr enable_loads $net
  return $net
}
note "scan enable: closed tree nets hold at most $enable_limit pins"

set adding [llength [lmap cell $added {expr {[eco_kind $new_master($cell)] eq "register" ? $cell : [continue]}}]]
set share [expr {($adding + $chain_count - 1) / $chain_count}]
set taken [lrepeat $chain_count 0]
set stitched 0
foreach cell $added {
  if {[eco_kind $new_master($cell)] ne "register"} {
    continue
  }
  set inst [dict get $master_of $cell]
  set open_flops [lmap flop [dict keys $chain_of] {
    expr {[lindex $taken [dict get $chain_of $flop]] < $share ? $flop : [continue]}
  }]
  set next [nearest $open_flops [centre $inst]]
  set chain [dict get $chain_of $next]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    error "added register [$inst getName] has no QN net"
  }
  set chain_in [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  connect $inst SI $chain_in
  [$next findITerm SI] connect $output
  connect $inst SE [enable_net [centre $inst]]
  dict set chain_of $inst $chain
  lset taken $chain [expr {[lindex $taken $chain] + 1}]
  incr stitched
}

# removed registers and gates leave their chain, which closes over them
foreach cell $removed {
  set inst [frozen_inst $cell]
  if {[$inst findITerm SI] ne "NULL" && [[$inst findITerm SI] getNet] ne "NULL"} {
    set chain_in [[$inst findITerm SI] getNet]
    set chain_out [[$inst findITerm QN] getNet]
    foreach iterm [$chain_out getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect $chain_in
      }
    }
    foreach bterm [$chain_out getBTerms] {
      $bterm disconnect
      $bterm connect $chain_in
    }
  }
  set doomed [list $inst]
  if {[eco_kind $old_master($cell)] eq "gate"} {
    set doomed [dict get $leaf_drivers $cell]
  }
  foreach inst $doomed {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend released [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
  }
}
note "registers: $stitched added to scan chains, [llength $removed] removed"
# every chain whole again, from its scan input to its scan output
array unset ::on_chain
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [walk_chain $block $chain] length inversion flops problem
  if {$problem ne ""} {
    error "scan chain $chain after the change: $problem"
  }
  lappend lengths $length
}
note "scan chains: [join $taken {, }] added flops, at most $share a chain; [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths] flops a chain"

# logic left without loads
# Only cells that lost a load to this change are swept, from the nets they released backwards. Spares,
# macros, registers and clock gates with a load stay.
set swept {}
for {set next 0} {$next < [llength $released]} {incr next} {
  set net [$block findNet [lindex $released $next]]
  if {$net eq "NULL"} {
    continue
  }
  set loaded [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
      break
    }
  }
  set driver [$net getFirstOutput]
  if {$loaded} {
    if {$driver eq "NULL"} {
      error "net [$net getName] lost its driver and still has loads"
    }
    continue
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} $master]} {
    continue
  }
  set open 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          set open 1
        }
      }
    }
  }
  if {$open} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend released [[$iterm getNet] getName]
    }
  }
  dict incr swept $master
  set eco_cells [lsearch -all -inline -not -exact $eco_cells $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set swept_count [tcl::mathop::+ 0 {*}[dict values $swept]]
note "swept $swept_count cells without loads"

# every net of the change driven and loaded
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]]} {
      error "net [$net getName] at [$inst getName]/[[$iterm getMTerm] getName] has no driver"
    }
  }
}
foreach net [$block getNets] {
  if {[string match eco_* [$net getName]] && [llength [$net getITerms]] < 2 && ![llength [$net getBTerms]]} {
    error "net [$net getName] has no load"
  }
}
global_connect

# legal places for the change
# Every other cell is locked, so that only the change's cells move and routed neighbours keep their wires.
proc legalize {movable} {
  set free {}
  foreach inst $movable {
    dict set free $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $free $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
# Spares stay where they are, since they are cells of the closed database.
legalize [lmap inst $eco_cells {expr {[string match eco_spare_* [$inst getName]] ? [continue] : $inst}}]
check_placement -verbose
estimate_parasitics -placement
report_slack "edited and legalized"

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow \
  -fields {slew cap input_pins fanout} > $reports/eco_edited_setup_slow.txt

# repair of the change
# Cells and nets outside the change are made dont_touch for the repair, so that it sizes and buffers the
# change alone and leaves the closed design as it was. The cells on the change's nets stay free, since a
# buffer cannot go in front of a dont_touch load.
set own_cells {}
set free_cells {}
foreach inst $eco_cells {
  dict set own_cells $inst 1
  dict set free_cells $inst 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      foreach other [$net getITerms] {
        dict set free_cells [$other getInst] 1
      }
    }
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $free_cells $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set touched 0
  foreach iterm [$net getITerms] {
    if {[dict exists $own_cells [$iterm getInst]]} {
      set touched 1
      break
    }
  }
  if {!$touched} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
# Buffer removal, pin swaps and gate clones would connect held nets, so they are left out. Setup repair
# holds the neighbours too and only sizes, since it resized some 200 of them for a few picoseconds each,
# which the cell budget of the change cannot carry. Hold repair needs them free to buffer their outputs.
# The drivers of frozen nets that the change loads stay free in setup repair, because the added loads slow
# the frozen paths through them and sizing the driver is the one repair that does not touch a held net.
repair_design -slew_margin 0 -cap_margin 0
set loaded_drivers {}
foreach inst [dict keys $own_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![dict exists $own_cells [$driver getInst]]} {
      dict set loaded_drivers [$driver getInst] 1
    }
  }
}
set held_neighbours {}
foreach inst [dict keys $free_cells] {
  if {![dict exists $own_cells $inst] && ![dict exists $loaded_drivers $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_neighbours $inst
  }
}
# The change is repaired to 10 ps at placement parasitics, because its routed nets come out slower and the
# stage has no repair after routing. In the dry run on run E's database this cost eight more resized cells.
if {[catch {repair_timing -setup -setup_margin 10 -max_passes 10 -skip_buffer_removal -skip_pin_swap -skip_buffering \
  -skip_gate_cloning} message]} {
  note "setup repair stopped: $message"
}
foreach inst $held_neighbours {
  $inst setDoNotTouch 0
}
if {[catch {repair_hold -hold_margin 4 -setup_margin 0} message]} {
  note "hold repair stopped: $message"
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# buffers of the repair join the change, and its resized cells move with it, spares too
set movable [lmap inst $eco_cells {expr {[string match eco_spare_* [$inst getName]] ? [continue] : $inst}}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] && ![dict exists $own_cells $inst]} {
    lappend eco_cells $inst
    lappend movable $inst
  } elseif {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend movable $inst
  }
}
legalize $movable
check_placement -verbose
estimate_parasitics -placement
report_slack "repaired"

# cell figures against the closed database
set added_count 0
set resized_count 0
set moved_count 0
set resized_moved {}
set after {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set after $name 1
  if {![dict exists $before $name]} {
    incr added_count
    continue
  }
  lassign [dict get $before $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized_count
    if {[string match eco_spare_* $name]} {
      incr spares_used -1
    }
    if {[list $x $y] ne [$inst getLocation]} {
      lappend resized_moved $name
    }
  } elseif {[list $x $y] ne [$inst getLocation]} {
    incr moved_count
  }
}
# The names of removed cells, and of resized cells that legalisation moved, are written as TOML strings for
# the frozen table's exceptions (scripts/eco_except.py copies them into the ECO's sign-off configuration).
set removed_count 0
set gone [open $reports/eco_removed.toml w]
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed_count
    puts $gone "  \"[string map {\\ \\\\} $name]\","
  }
}
close $gone
set shifted [open $reports/eco_resized_moved.toml w]
foreach name $resized_moved {
  puts $shifted "  \"[string map {\\ \\\\} $name]\","
}
close $shifted
set closed_count [dict size $before]
note [format "cells: %d added, %d removed, %d resized (%d of them moved), %d moved, %d spares taken and not resized; %.2f%% of the %d instances of\
  the closed design without fillers, %.2f%% with the spares" $added_count $removed_count $resized_count \
  [llength $resized_moved] $moved_count $spares_used [expr {100.0 * ($added_count + $removed_count + $resized_count) / $closed_count}] \
  $closed_count [expr {100.0 * ($added_count + $removed_count + $resized_count + $spares_used) / $closed_count}]]

# nets to route again: every net whose pins changed, or whose cells were resized or moved
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [$inst getName]
    if {[dict exists $before $cell] && [dict get $before $cell] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      set changed 1
    }
  }
  if {$changed} {
    lappend rerouted $net
  }
}

# routing
# The whole design is routed again from new guides. Routes of the changed nets alone, with every other wire in
# place, stopped on DRT-1231 at untouched pins after an hour or more in each of three sessions on the base
# design's repair rounds, and a route from no wires stopped on none. Routing is not frozen.
set stuck_file $eco/eco_stuck_pins.txt
set rerouted [lsort -unique [concat $rerouted [pin_nets [list $stuck_file]]]]
# V1 blockages around the clock gates' pin cuts stand while the router runs (flow/pin_cuts.tcl).
set cut_blockages [add_pin_cut_blockages]
note "[llength $cut_blockages] V1 blockages at the clock gates' pin cuts while routing"
set markers [route_changed_nets $rerouted $reports/eco_route_drc.rpt $stuck_file full]
remove_pin_cut_blockages $cut_blockages
note "global and detailed route of the whole design, [llength $rerouted] nets of them changed"
note "detailed route: $markers violations"
note "nets without wires after the route: [llength [unrouted_nets]]"
check_antennas -report_file $reports/eco_antennas.txt
# a routed database ahead of the steps after the route, so that a failure there does not cost the route
write_db $eco/results/routed.odb

# filler
# The rows are filled again as in the finish stage. The first version put the closed database's fillers back
# where their sites were free and then filled the gaps, but filler_placement does not see fillers already
# placed, and the check found 260,030 overlaps after a full route. Fillers are excepted from the frozen
# placement, and the same command on the same rows gives most of them their old names and places.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
set filled 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr filled
  }
}
note "filler: $filled cells, against [llength $fillers] in the closed database"

# results
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_db $eco/results/final.odb
write_def $eco/results/final.def
write_verilog -remove_cells $physical $eco/results/final.v

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/results/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco/results/final.spef
}
report_slack "eco, extracted"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -corner slow \
  -fields {slew cap input_pins fanout} > $reports/eco_setup_slow.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -corner fast > $reports/eco_hold_fast.txt
note "wrote $eco/results/final.odb"
close $summary
