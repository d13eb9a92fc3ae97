# routing of an ECO's changed nets on a routed database

# old wires of the given nets
proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# nets on the pins listed in the given files, one pin a line
proc pin_nets {files} {
  set block [ord::get_db_block]
  set nets {}
  foreach file $files {
    if {![file exists $file]} {
      continue
    }
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    foreach pin $lines {
      set pin [string trim $pin]
      if {$pin eq "" || [string index $pin 0] eq "#"} {
        continue
      }
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        puts "pin $pin: no such instance"
        continue
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [lsort -unique $nets]
}

# nets with two or more pins and no wire
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# Global and detailed route of the given nets, and the router's marker count. With mode full, every signal
# wire is destroyed and the detailed router routes the whole design from new guides. With mode changed, the
# other nets keep their wires.
# Incremental global routing, started on a database read from disk, gives nets that the repair created no guides,
# and the detailed router leaves such nets without wires (16 in run E2's first round). The design is therefore
# routed globally again in whole, at the route stage's layer adjustments, which takes about two minutes here.
# An ECO's detailed route can stop with DRT-1231 on a pin that it left without access, on a net that was not
# touched. A second detailed route in the same session then routes the whole design again from its first
# pass and leaves new nets open, so the pins are appended to stuck_file and the session ends with status 3.
# The caller starts a new session that routes those pins' nets as well.
proc route_changed_nets {nets drc_report stuck_file {mode changed} {guided 0}} {
  if {$mode eq "full"} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend nets $net
      }
    }
  }
  destroy_wires $nets
  # with guided set, the caller's own global routes stand as the guides
  if {!$guided} {
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.4
    set_global_routing_layer_adjustment M4-M7 0.15
    global_route -congestion_iterations 30 -congestion_report_file [file rootname $drc_report]_congestion.rpt
  }
  set missing 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      incr missing
    }
  }
  if {$missing} {
    error "global route left $missing nets without guides"
  }
  utl::teeStringBegin
  set status [catch {detailed_route -output_drc $drc_report -droute_end_iter 30 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$status} {
    set pins [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {set pin}]
    if {![llength $pins]} {
      error "detailed route failed: $message"
    }
    set channel [open $stuck_file a]
    puts $channel [join $pins "\n"]
    close $channel
    puts "detailed route stopped on [llength $pins] pins without access point, listed in $stuck_file"
    exit 3
  }
  set markers 0
  if {[file exists $drc_report]} {
    set drc [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
  }
  return $markers
}
