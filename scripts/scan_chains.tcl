set chain_count 16

proc read_netlist {netlist} {
  if {![file readable $netlist]} {
    error "no netlist $netlist"
  }
  set lef $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
    read_lef $lef/$macro.lef
  }
  # the netlist is only walked, so the missing timing views do not matter
  suppress_message ORD 2011
  read_verilog $netlist
  link_design anafi_xfb
  return [ord::get_db_block]
}

proc is_scan_flop {master} {
  return [expr {[string match SDF* [$master getName]] && [$master findMTerm SI] ne "NULL"}]
}

# buffers pass the shift data on, inverters also flip it
proc repeater_inversion {master} {
  set name [$master getName]
  if {[regexp {^(BUF|HB)} $name]} {
    return 0
  }
  if {[regexp {^(INV|CKINV)} $name]} {
    return 1
  }
  return -1
}

proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [$bterm getName]
    }
  }
  return $drivers
}

# Scan inputs and scan_out ports reached from a net through buffers and inverters, as a list of
# {flop instance inversion}, {port name inversion} and {error text} entries.
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  array set seen {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inversion
    set pending [lrange $pending 1 end]
    if {[info exists seen($net)]} {
      continue
    }
    set seen($net) 1

    set drivers [net_drivers $net]
    if {[llength $drivers] != 1} {
      lappend found [list error "net [$net getName] has [llength $drivers] drivers ([join $drivers {, }])"]
    }

    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_scan_flop $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst $inversion]
        }
        continue
      }
      set flip [repeater_inversion $master]
      if {$flip < 0} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inversion ^ $flip}]]
        }
      }
    }

    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversion]
      }
    }
  }
  return $found
}

# Follows one chain from its scan_in port. Returns {length inversion flops problem}, where the
# problem is empty for a chain that reaches its own scan_out.
proc walk_chain {block chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    return [list 0 0 {} "no connected port scan_in\[$chain\]"]
  }
  set net [$start getNet]
  set inversion 0
  set flops {}
  while 1 {
    set next {}
    set ports {}
    set errors {}
    foreach entry [scan_loads $net] {
      switch [lindex $entry 0] {
        flop {lappend next $entry}
        port {lappend ports $entry}
        error {lappend errors [lindex $entry 1]}
      }
    }
    set place "after [llength $flops] flops"
    if {[llength $flops] > 0} {
      append place " ([[lindex $flops end] getName])"
    }
    if {[llength $errors] > 0} {
      return [list [llength $flops] $inversion $flops "$place: [lindex $errors 0]"]
    }

    if {[llength $next] == 0 && [llength $ports] == 1} {
      lassign [lindex $ports 0] kind port flip
      if {$port ne "scan_out\[$chain\]"} {
        return [list [llength $flops] $inversion $flops "$place: reaches $port"]
      }
      return [list [llength $flops] [expr {$inversion ^ $flip}] $flops {}]
    }
    if {[llength $next] != 1 || [llength $ports] != 0} {
      set names {}
      foreach entry [concat $next $ports] {
        set object [lindex $entry 1]
        lappend names [expr {[lindex $entry 0] eq "flop" ? "[$object getName]/SI" : $object}]
      }
      if {[llength $names] == 0} {
        return [list [llength $flops] $inversion $flops "$place: reaches no scan input or scan_out"]
      }
      return [list [llength $flops] $inversion $flops "$place: forks to [join $names {, }]"]
    }

    lassign [lindex $next 0] kind flop flip
    if {[info exists ::on_chain([$flop getName])]} {
      return [list [llength $flops] $inversion $flops "$place: loops back to [$flop getName]"]
    }
    set ::on_chain([$flop getName]) $chain
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      return [list [llength $flops] $inversion $flops "[$flop getName] has no QN net"]
    }
    # QN inverts
    set inversion [expr {$inversion ^ $flip ^ 1}]
  }
}
