source flow/setup.tcl

# targets
set slvt_limit 0.32
# The specification aims the SRAM clocks 30 to 50 ps ahead of their launching registers but gives no bound.
# This window is the project's own, at the slow corner, where the tree was balanced.
set sram_lead_range {0 100e-12}

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/results/final.odb"}]
set groups {slvt clocks}
if {[info exists ::env(CHECK_ONLY)]} {
  set groups $::env(CHECK_ONLY)
}
puts "measuring $database: $groups"

set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc picoseconds {seconds} {
  return [format %.1f [expr {1e12 * $seconds}]]
}

proc finish {} {
  if {$::failures} {
    puts "layout_figures: $::failures failures"
    exit 1
  }
  puts "layout_figures: passed"
  exit 0
}

if {![file isfile $database]} {
  fail "no database $database"
  finish
}
if {"clocks" in $groups} {
  read_timing
}
read_db $database
set block [ord::get_db_block]

# threshold flavours
# Macros, taps, fillers and decaps are no logic and are left out, by their LEF class. The SLVT fillers
# would otherwise count.
proc check_slvt {} {
  global block slvt_limit
  set flavours [dict create LVT 0 SLVT 0 other 0]
  set left_out [dict create BLOCK 0 CORE_WELLTAP 0 CORE_SPACER 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[dict exists $left_out $type]} {
      dict incr left_out $type
      continue
    }
    set name [$master getName]
    if {[string match *_SL $name]} {
      dict incr flavours SLVT
    } elseif {[string match *_L $name]} {
      dict incr flavours LVT
    } else {
      dict incr flavours other
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $flavours]]
  if {!$cells} {
    fail "no standard cells in the database"
    return
  }
  set share [expr {double([dict get $flavours SLVT]) / $cells}]
  set text [format "SLVT %.1f%% of %d standard cells (SLVT %d, LVT %d, other %d; left out %d macros, %d taps, %d fillers and decaps)" \
    [expr {100 * $share}] $cells [dict get $flavours SLVT] [dict get $flavours LVT] [dict get $flavours other] \
    [dict get $left_out BLOCK] [dict get $left_out CORE_WELLTAP] [dict get $left_out CORE_SPACER]]
  if {$share > $slvt_limit} {
    fail "$text, above [expr {round(100 * $slvt_limit)}]%"
  } else {
    pass $text
  }
}

proc routed {} {
  foreach net [$::block getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# extracted parasitics
# A routed database takes the SPEF beside it, or the one named in CHECK_SPEF. Without either the wires are
# estimated from placement, as in the clock tree stage.
proc find_spef {} {
  global database
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file isfile $::env(CHECK_SPEF)]} {
      error "no SPEF $::env(CHECK_SPEF)"
    }
    return $::env(CHECK_SPEF)
  }
  set folder [file dirname $database]
  foreach candidate [list $folder/5_2_route.spef [file dirname $folder]/5_2_route.spef] {
    if {[file isfile $candidate]} {
      if {![routed]} {
        puts "     $candidate left aside, since the database has no routed wires"
        return ""
      }
      return $candidate
    }
  }
  if {[routed]} {
    puts "     no 5_2_route.spef beside the routed database"
  }
  return ""
}

proc read_extracted {spef} {
  utl::teeStringBegin
  set broken [catch {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  } message]
  set messages [utl::teeStringEnd]
  if {$broken} {
    error "$spef: [string trim $messages] $message"
  }
  set problems [regexp -all -inline {\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $messages]
  if {[llength $problems]} {
    error "$spef: [join $problems "\n"]"
  }
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::teeStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
  }
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial

  # A driver without a load (the tree's dummy loads, unread inputs) has no wire to annotate.
  set missing 0
  set unloaded 0
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found} $line]} {
      set section [expr {[string match "*partially*" $line] ? "partial" : "missing"}]
      continue
    }
    set name [string trim $line]
    if {$section ne "missing" || $name eq ""} {
      continue
    }
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } else {
      set slash [string last / $name]
      set inst_name [string range $name 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$slash < 0 || $inst eq "NULL" || [$inst findITerm [string range $name [expr {$slash + 1}] end]] eq "NULL"} {
        error "report_parasitic_annotation names $name, which is neither a pin nor a port"
      }
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    }
    set loads 0
    if {$net ne "NULL"} {
      incr loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$bterm ne "NULL"} {
        incr loads -1
      }
    }
    if {$loads == 0} {
      incr unloaded
    } else {
      incr missing
      puts "     no parasitics: $name"
    }
  }
  if {$missing + $unloaded != $listed} {
    error "report_parasitic_annotation counted $listed unannotated drivers and listed [expr {$missing + $unloaded}]"
  }
  puts "     $unloaded unannotated drivers have no load and are left out"
  if {$missing > 0 || ([info exists partial] && $partial > 0)} {
    error "$missing drivers have no parasitics in $spef, [expr {[info exists partial] ? $partial : 0}] only some"
  }
}

# min, mean and max of one corner's figures
proc spread {figures corner} {
  set times {}
  dict for {name corners} $figures {
    lappend times [dict get $corners $corner]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high]
}

proc report_spread {label figures} {
  foreach corner {slow fast} {
    lassign [spread $figures $corner] low mean high
    puts [format "     %s %s: %d, insertion min %s, mean %s, max %s ps, skew %s ps" $corner $label [dict size $figures] \
      [picoseconds $low] [picoseconds $mean] [picoseconds $high] [picoseconds [expr {$high - $low}]]]
  }
}

# registers among the cells of a fanin or fanout
proc registers_of {cells} {
  global registers
  set found {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $registers $name]} {
      dict set found $name [dict get $registers $name]
    }
  }
  return $found
}

proc check_clocks {} {
  global block registers sram_lead_range
  set spef [find_spef]
  set_parasitics

  # constraints and parasitics
  # The clocks are propagated before the wires are estimated, because the estimate leaves the nets of an
  # ideal clock without wire. A SPEF is read after the constraints, because a port load set after it is timed
  # wrongly until it is read again.
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  if {$spef eq ""} {
    estimate_parasitics -placement
    puts "     parasitics estimated from placement"
  } else {
    read_extracted $spef
    puts "     parasitics from $spef"
  }

  # register clock arrival, midway between early and late, as the port budgets take it
  set registers {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies clk]} {
    fail "clk reaches no register"
    return
  }
  dict for {pin corners} [dict get $latencies clk] {
    if {![dict exists $corners slow] || ![dict exists $corners fast]} {
      fail "[get_full_name $pin] has no clock arrival at both corners"
      return
    }
    dict set registers [get_full_name [$pin instance]] $corners
  }
  report_spread registers $registers

  # port registers
  # These are the registers with a combinational path from an input or to an output. The clock, the
  # asynchronous reset and the scan ports are left out, because scan is timed in mode shift at 100 MHz.
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(clk|rst_n|scan_)} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![regexp {^scan_} [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set port_registers [registers_of [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
    [get_fanin -to $outputs -startpoints_only -flat -only_cells]]]
  if {![dict size $port_registers]} {
    fail "no register found at [llength $inputs] inputs and [llength $outputs] outputs"
    return
  }
  report_spread "port registers" $port_registers

  # sram clocks against their launching registers
  set clocks {}
  set bad 0
  foreach inst [$block getInsts] {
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
    set launching [registers_of [get_fanin -to $data_pins -startpoints_only -flat -only_cells]]
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name/clk] vertices] 0] rise 1]
    if {![dict size $launching] || ![dict exists $arrival clk slow] || ![dict exists $arrival clk fast]} {
      fail "$name: no launching register or no clock arrival at both corners"
      incr bad
      continue
    }
    dict set clocks $name [dict get $arrival clk]
    set line [format "     %-34s %5d launching registers" $name [dict size $launching]]
    foreach corner {slow fast} {
      lassign [spread $launching $corner] low mean high
      set clock [dict get $arrival clk $corner]
      set lead($corner) [expr {$mean - $clock}]
      append line [format ", %s clock %s ps lead %s ps" $corner [picoseconds $clock] [picoseconds $lead($corner)]]
    }
    puts $line
    lassign $sram_lead_range low high
    if {$lead(slow) < $low || $lead(slow) > $high} {
      fail [format "%s lead %s ps at the slow corner, outside %g to %g ps" $name [picoseconds $lead(slow)] \
        [expr {1e12 * $low}] [expr {1e12 * $high}]]
      incr bad
    }
  }
  if {![dict size $clocks]} {
    fail "no SRAM clock pin to measure"
    return
  }
  report_spread "SRAM clock pins" $clocks
  if {!$bad} {
    pass [format "%d SRAMs lead their launching registers by %g to %g ps at the slow corner" [dict size $clocks] \
      [expr {1e12 * [lindex $sram_lead_range 0]}] [expr {1e12 * [lindex $sram_lead_range 1]}]]
  }
}

foreach group $groups {
  if {[catch {check_$group} message]} {
    fail "$group could not run: $message"
  }
}
finish
