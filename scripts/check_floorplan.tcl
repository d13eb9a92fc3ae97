source flow/setup.tcl

# targets
set utilization_limit 0.56
set minimum_halo 2.0
set aspect_range {1.0 1.4}
set chain_count 16
set chain_balance 0.05
set top_signal_layer M7
set role_orientation {ring_west MY ring_east R0 table MY staging MY}
set minimum_staging_gap 0.6

if {[info exists ::env(CHECK_DEF)]} {
  read_physical
  read_def $::env(CHECK_DEF)
  set source $::env(CHECK_DEF)
} else {
  set source [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_1_gpl.odb"}]
  read_db $source
}
set groups {outline utilization keepouts pins macros chains layers}
if {[info exists ::env(CHECK_ONLY)]} {
  set groups $::env(CHECK_ONLY)
}
puts "checking $source: $groups"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

# misses listed in signoff/pending as check-floorplan/GROUP
# A listed group that fails is reported as pending, and one that passes fails, so that its row is removed.
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set pending {}
if {[file isfile $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^check-floorplan/([a-z_]+)\s} $line -> name]} {
      lappend pending $name
    }
  }
  close $channel
}
set group ""
set group_failed 0

proc microns {value} {
  return [expr {double($value) / [$::block getDbUnitsPerMicron]}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc fail {message} {
  set ::group_failed 1
  if {$::group in $::pending} {
    puts "PENDING $message"
    return
  }
  incr ::failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc union_area {rects} {
  set xs {}
  set ys {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

proc clip {rect to} {
  lassign $rect x0 y0 x1 y1
  lassign $to c0 d0 c1 d1
  return [list [expr {max($x0, $c0)}] [expr {max($y0, $d0)}] [expr {min($x1, $c1)}] [expr {min($y1, $d1)}]]
}

proc contains {outer inner} {
  lassign $outer x0 y0 x1 y1
  lassign $inner a0 b0 a1 b1
  set slack 0.001
  return [expr {$x0 <= $a0 + $slack && $y0 <= $b0 + $slack && $a1 <= $x1 + $slack && $b1 <= $y1 + $slack}]
}

proc overlaps {a b} {
  lassign $a x0 y0 x1 y1
  lassign $b a0 b0 a1 b1
  return [expr {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1}]
}

set core [box_microns [$block getCoreArea]]
set die [box_microns [$block getDieArea]]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [clip [box_microns [$blockage getBBox]] $core]
}
set halos {}
foreach macro $macros {
  lassign [box_microns [$macro getBBox]] x0 y0 x1 y1
  lappend halos [clip [list [expr {$x0 - $minimum_halo}] [expr {$y0 - $minimum_halo}] \
    [expr {$x1 + $minimum_halo}] [expr {$y1 + $minimum_halo}]] $core]
}

proc macro_role {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64" && [regexp {^u_ingress([0-3])\..*ring_low} $name -> index]} {
    return [list ring_west $index]
  }
  if {$master eq "fakeram_256x64" && [regexp {^u_ingress([0-3])\..*ring_high} $name -> index]} {
    return [list ring_east $index]
  }
  if {$master eq "fakeram7_256x32" && [regexp {^u_ingress([0-3])\.} $name -> index]} {
    return [list table $index]
  }
  if {$master eq "fakeram7_64x256" && [regexp {^u_staging([0-3])\.} $name -> index]} {
    return [list staging $index]
  }
  return {}
}

# outline
proc check_outline {} {
  global core aspect_range
  lassign $core x0 y0 x1 y1
  set ratio [expr {($y1 - $y0) / ($x1 - $x0)}]
  lassign $aspect_range low high
  set text [format "core %.2f x %.2f um, height to width %.3f" [expr {$x1 - $x0}] [expr {$y1 - $y0}] $ratio]
  if {$ratio < $low || $ratio > $high} {
    fail "$text, outside $low to $high"
  } else {
    pass $text
  }
}

# utilization = scan-inserted synthesized cell area / (core area - area of the union of macros, halos and blocked gaps)
proc check_utilization {} {
  global block core macros blockages cells utilization_limit
  set keep_outs $blockages
  foreach macro $macros {
    lappend keep_outs [clip [box_microns [$macro getBBox]] $core]
  }
  lassign $core x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0) - [union_area $keep_outs]}]
  set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
  if {$property ne "NULL"} {
    set area [$property getValue]
    set what "synthesized cell area after the scan swap"
  } else {
    set area 0.0
    foreach inst $cells {
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set what "standard-cell area in the layout"
  }
  set utilization [expr {$area / $free}]
  set text [format "utilization %.1f%% (%s %.0f um2 over %.0f um2 outside keep-outs)" [expr {100 * $utilization}] $what $area $free]
  if {$utilization > $utilization_limit + 1e-6} {
    fail "$text, above [expr {100 * $utilization_limit}]%"
  } else {
    pass $text
  }
  set placed 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set placed [expr {$placed + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  puts [format "     placed standard cells take %.1f%% of the same area" [expr {100 * $placed / $free}]]
}

# layout utilization, a figure only
# The same ratio with the cells in the layout, taps, fillers and decaps aside by their LEF class. The tree and
# the repairs raise it after the floorplan, and the specification sets no limit on it there, so it is not judged.
proc check_layout_utilization {} {
  global block core macros blockages
  if {![llength $macros]} {
    fail "no macros, so the area outside keep-outs is unknown"
    return
  }
  set keep_outs $blockages
  foreach macro $macros {
    if {![$macro isPlaced]} {
      fail "macro [$macro getName] is not placed, so the area outside keep-outs is unknown"
      return
    }
    lappend keep_outs [clip [box_microns [$macro getBBox]] $core]
  }
  lassign $core x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0) - [union_area $keep_outs]}]

  set area 0.0
  set count 0
  set physical 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      incr physical
      continue
    }
    incr count
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  if {!$count || $free <= 0} {
    fail "no standard cells or no free core area to measure"
    return
  }
  pass [format "layout utilization %.1f%% (%d standard cells of %.0f um2 over %.0f um2 outside keep-outs, %d taps, fillers and decaps left out)" \
    [expr {100 * $area / $free}] $count $area $free $physical]
}

# keep-outs: every halo blocked, and no cell inside one
# Global placement spreads cells by density and leaves some over keep-outs and macros, which legalization then
# clears. Until every cell stands on a row, the cells inside keep-outs are therefore counted but not judged.
proc check_keepouts {} {
  global block macros halos blockages cells minimum_halo
  if {![llength $macros]} {
    fail "no macros to check keep-outs on"
    return
  }
  set bad 0
  foreach macro $macros halo $halos {
    set covered 0
    foreach blockage $blockages {
      if {[contains $blockage $halo]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      fail "[$macro getName] has no $minimum_halo um placement keep-out"
      incr bad
    }
  }
  set row_origins {}
  foreach row [$block getRows] {
    dict set row_origins [lindex [$row getOrigin] 1] 1
  }
  set legal 1
  foreach inst $cells {
    if {[$inst getPlacementStatus] ne "NONE" && ![dict exists $row_origins [lindex [$inst getLocation] 1]]} {
      set legal 0
      break
    }
  }
  set intruders {}
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [box_microns [$inst getBBox]]
    foreach halo $halos {
      if {[overlaps $box $halo]} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  if {!$legal} {
    if {!$bad} {
      pass "[llength $macros] macros have keep-outs of $minimum_halo um, [llength $blockages] blockages"
    }
    puts "     not legalized: [llength $intruders] cells reach into keep-outs, left to detailed placement"
  } elseif {[llength $intruders]} {
    fail "[llength $intruders] cells inside macro keep-outs, such as [lrange $intruders 0 4]"
    incr bad
  } elseif {!$bad} {
    pass "[llength $macros] macros have keep-outs of $minimum_halo um, [llength $blockages] blockages, no cell inside"
  }
}

# pins: edge by interface, shader-core links on M6 in core order
proc pin_edge {box} {
  global die
  lassign $box x0 y0 x1 y1
  lassign $die d0 e0 d1 e1
  set slack 0.001
  if {abs($x0 - $d0) < $slack} {
    return west
  }
  if {abs($x1 - $d1) < $slack} {
    return east
  }
  if {abs($y1 - $e1) < $slack} {
    return north
  }
  if {abs($y0 - $e0) < $slack} {
    return south
  }
  return inside
}

proc expected_edge {name} {
  if {[regexp {^sc[0-3]_} $name]} {
    return west
  }
  if {[regexp {^(cmd|rsp)_} $name]} {
    return north
  }
  if {[regexp {^(vis|axi)_} $name]} {
    return east
  }
  if {[regexp {^(clk|rst_n|scan_)} $name]} {
    return south
  }
  return unknown
}

proc check_pins {} {
  global block
  set bad 0
  set count 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
      fail "pin $name is not placed"
      incr bad
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set rect [box_microns $box]
    set edge [pin_edge $rect]
    set expected [expected_edge $name]
    if {$edge ne $expected} {
      fail "pin $name is on the $edge edge, expected $expected"
      incr bad
      continue
    }
    if {$edge eq "west" && [[$box getTechLayer] getName] ne "M6"} {
      fail "west pin $name is on [[$box getTechLayer] getName], expected M6"
      incr bad
    }
    if {[regexp {^sc([0-3])_} $name -> core]} {
      lassign $rect x0 y0 x1 y1
      set centre [expr {($y0 + $y1) / 2}]
      if {![info exists low($core)] || $centre < $low($core)} {
        set low($core) $centre
      }
      if {![info exists high($core)] || $centre > $high($core)} {
        set high($core) $centre
      }
    }
  }
  for {set core 0} {$core < 3} {incr core} {
    set next [expr {$core + 1}]
    if {![info exists low($core)] || ![info exists high($next)]} {
      fail "west pins of core $core or $next are missing"
      incr bad
    } elseif {$high($next) >= $low($core)} {
      fail [format "west pins out of core order: core %d reaches up to %.2f um, core %d down to %.2f um" $next $high($next) $core $low($core)]
      incr bad
    }
  }
  if {!$bad} {
    pass "$count signal pins on their edges, shader-core links on M6 with core 0 northmost"
  }
}

# macros: one of each role, orientation, column order
proc check_macros {} {
  global macros core role_orientation minimum_staging_gap
  set bad 0
  foreach macro $macros {
    set role [macro_role $macro]
    if {$role eq ""} {
      fail "macro [$macro getName] has no role in the floorplan"
      incr bad
      continue
    }
    lassign $role kind index
    set where($kind,$index) [box_microns [$macro getBBox]]
    set orient [$macro getOrient]
    if {$orient ne [dict get $role_orientation $kind]} {
      fail "[$macro getName] is $orient, expected [dict get $role_orientation $kind]"
      incr bad
    }
  }
  foreach kind {ring_west ring_east table staging} {
    for {set index 0} {$index < 4} {incr index} {
      if {![info exists where($kind,$index)]} {
        fail "no $kind macro $index"
        return
      }
    }
  }
  for {set index 0} {$index < 4} {incr index} {
    if {abs([lindex $where(ring_west,$index) 0] - [lindex $core 0]) > 0.001} {
      fail "first chunk-buffer macro of core $index is not on the west core edge"
      incr bad
    }
    if {[lindex $where(table,$index) 0] < [lindex $where(ring_east,$index) 2] - 0.001} {
      fail "sequence table of core $index is not east of its chunk buffer"
      incr bad
    }
    if {[lindex $where(staging,$index) 0] <= [lindex $where(table,0) 2]} {
      fail "staging macro $index is not in the east band"
      incr bad
    }
  }
  for {set index 0} {$index < 3} {incr index} {
    set next [expr {$index + 1}]
    if {[lindex $where(ring_west,$next) 3] > [lindex $where(ring_west,$index) 1] + 0.001} {
      fail "chunk-buffer row $next is not south of row $index"
      incr bad
    }
    set gap [expr {[lindex $where(staging,$index) 1] - [lindex $where(staging,$next) 3]}]
    if {$gap < -0.001} {
      fail "staging macro $next is not south of staging macro $index"
      incr bad
    } elseif {$gap < $minimum_staging_gap} {
      fail [format "staging macros %d and %d are %.3f um apart, less than %.1f um" $index $next $gap $minimum_staging_gap]
      incr bad
    }
  }
  if {!$bad} {
    pass "[llength $macros] macros in their rows and column, orientations [dict values $role_orientation],\
      staging macros at least $minimum_staging_gap um apart"
  }
}

# scan chains, traced through buffers from scan_in to scan_out
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

# the cell behind a scan_out port, through its buffers
proc scan_out_driver {chain} {
  set bterm [$::block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    return ""
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc check_chains {} {
  global block chain_count chain_balance
  set lengths {}
  set seen {}
  set bad 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "scan_in\[$chain\] is not connected"
      incr bad
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while 1 {
      set flops {}
      set ports {}
      foreach load [scan_loads $net] {
        lassign $load kind object
        if {$kind eq "flop"} {
          lappend flops $object
        } else {
          lappend ports $object
        }
      }
      if {[llength $flops] == 0} {
        break
      }
      if {[llength $flops] > 1} {
        fail "chain $chain forks after [llength $seen] flops"
        incr bad
        break
      }
      set flop [lindex $flops 0]
      if {[dict exists $seen [$flop getName]]} {
        fail "chain $chain loops at [$flop getName]"
        incr bad
        break
      }
      dict set seen [$flop getName] $chain
      incr length
      set last [$flop getName]
      set net [[$flop findITerm QN] getNet]
    }
    if {$ports ne [list "scan_out\[$chain\]"]} {
      fail "chain $chain ends at {$ports}, not at scan_out\[$chain\]"
      incr bad
      set driver [scan_out_driver $chain]
      if {[string match u_reset_sync.* $driver]} {
        fail "scan_out\[$chain\] is driven by the reset synchronizer ($driver)"
      }
    }
    if {[string match u_reset_sync.* $last]} {
      fail "chain $chain ends on the reset synchronizer"
      incr bad
    }
    lappend lengths $length
  }
  set unchained 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
      incr unchained
    }
  }
  if {$unchained} {
    fail "$unchained scan flops are on no chain"
    incr bad
  }
  foreach inst [$block getInsts] {
    if {[string match u_reset_sync.* [$inst getName]] && [dict exists $seen [$inst getName]]} {
      fail "[$inst getName] of the reset synchronizer is on a chain"
      incr bad
    }
  }
  if {[llength $lengths] == $chain_count} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$shortest == 0 || $longest > (1 + $chain_balance) * $shortest} {
      fail "chains of $shortest to $longest flops differ by more than [expr {100 * $chain_balance}]%"
      incr bad
    } elseif {!$bad} {
      pass "$chain_count chains of $shortest to $longest flops, [dict size $seen] in all"
    }
  }
}

# routing layers: the flow's setting and the pins
proc check_layers {} {
  global block tech top_signal_layer
  set bad 0
  set top [[$tech findLayer $top_signal_layer] getRoutingLevel]
  set settings 0
  foreach script [glob flow/*.tcl] {
    set handle [open $script]
    set text [read $handle]
    close $handle
    foreach {line layers} [regexp -all -inline -line {^\s*set_routing_layers\s.*-signal\s+(\S+)} $text] {
      incr settings
      set highest [lindex [split $layers -] end]
      if {[[$tech findLayer $highest] getRoutingLevel] > $top} {
        fail "$script routes signals up to $highest"
        incr bad
      }
    }
  }
  if {!$settings} {
    fail "no set_routing_layers -signal in flow/"
    incr bad
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
          fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
          incr bad
        }
      }
    }
  }
  if {!$bad} {
    pass "signals set to layers up to $top_signal_layer in $settings places, pins below it"
  }
}

foreach group $groups {
  set group_failed 0
  if {[catch {check_$group} message]} {
    set listed $group
    set group ""
    fail "$listed could not run: $message"
  } elseif {$group in $pending && !$group_failed} {
    set listed $group
    set group ""
    fail "$listed passes: remove its row check-floorplan/$listed from $pending_file"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
