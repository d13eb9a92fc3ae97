# Writes build/layout_checks/cases/CASE.odb, a copy of the database in CHECK_DB with one fault that the layout
# figures or the chain check must reject, or for the spef cases a SPEF that leaves out every net or all but one.
source flow/setup.tcl
set cases build/layout_checks/cases
file mkdir $cases
set case $::env(CASE)

# a SPEF header alone, and one with the clock port's net alone
if {$case in {spef_header spef_one_net}} {
  set spef [open $cases/$case.spef w]
  puts $spef {*SPEF "IEEE 1481-1998"
*DESIGN "anafi_xfb"
*DATE "0"
*VENDOR "none"
*PROGRAM "make_layout_cases.tcl"
*VERSION "1"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH}
  if {$case eq "spef_one_net"} {
    puts $spef {
*PORTS
clk I

*D_NET clk 1.0
*CONN
*P clk I
*CAP
1 clk 1.0
*END}
  }
  close $spef
  puts "wrote $cases/$case.spef"
  exit
}

set source [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/results/final.odb"}]
read_db $source
set block [ord::get_db_block]

# scan inputs reached from a net through buffers
proc scan_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {([string match BUF* $master] || [string match HB* $master]) && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[scan_inputs [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc chain_flops {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[llength [set loads [scan_inputs $net]]]} {
    set flop [[lindex $loads 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

# Moves a scan_out port, or the port buffer in front of it, onto another net and returns the net it left.
proc move_scan_out {chain net} {
  set port [$::block findBTerm "scan_out\[$chain\]"]
  set driver [[$port getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
  } else {
    set input $port
  }
  set old [$input getNet]
  $input disconnect
  $input connect $net
  return $old
}

switch $case {
  slvt_swapped {
    # LVT logic cells take their SLVT twins in database order until 40% of the cells are SLVT
    set cells {}
    set slvt 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
      }
      lappend cells $inst
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
    set target [expr {int(ceil(0.4 * [llength $cells]))}]
    set swapped 0
    foreach inst $cells {
      if {$slvt >= $target} {
        break
      }
      set name [[$inst getMaster] getName]
      if {![string match *_L $name] || [$inst isDoNotTouch]} {
        continue
      }
      set twin [[ord::get_db] findMaster [regsub {_L$} $name _SL]]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      incr slvt
      incr swapped
    }
    puts "$swapped cells swapped to SLVT, $slvt of [llength $cells] in all"
  }
  macro_unplaced {
    [$block findInst u_staging3.macro.memory] setPlacementStatus NONE
    puts "u_staging3.macro.memory unplaced"
  }
  sram_clock_late {
    # eight buffers ahead of one SRAM's clock pin, about 150 ps at the slow corner
    set macro [$block findInst u_staging2.macro.memory]
    set pin [$macro findITerm clk]
    set box [$pin getBBox]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    for {set stage 0} {$stage < 8} {incr stage} {
      set buffer [odb::dbInst_create $block $master late_clock_$stage]
      set net [odb::dbNet_create $block late_clock_net_$stage]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$pin getNet]
      $pin disconnect
      $pin connect $net
      [$buffer findITerm Y] connect $net
      $buffer setLocation [$box xCenter] [$box yCenter]
      $buffer setPlacementStatus PLACED
    }
    puts "u_staging2.macro.memory clocked through 8 more buffers"
  }
  chains_unbalanced {
    # The last sixth of chain 0 is moved to the head of chain 1.
    set flops [chain_flops 0]
    set cut [expr {[llength $flops] * 5 / 6}]
    set tail [lindex $flops $cut]
    set tail_input [$tail findITerm SI]
    set head_input [lindex [scan_inputs [[$block findBTerm "scan_in\[1\]"] getNet]] 0]
    set head_net [$head_input getNet]
    set end_net [move_scan_out 0 [[[lindex $flops [expr {$cut - 1}]] findITerm QN] getNet]]
    $tail_input disconnect
    $tail_input connect $head_net
    $head_input disconnect
    $head_input connect $end_net
    puts "chain 0 cut to $cut flops, [expr {[llength $flops] - $cut}] moved to chain 1"
  }
  chain_on_reset_sync {
    # scan_out[3] taken from the reset synchronizer's first stage
    set first ""
    foreach inst [$block getInsts] {
      if {[string match u_reset_sync.sampled* [$inst getName]]} {
        set first $inst
      }
    }
    if {$first eq ""} {
      error "no first stage of the reset synchronizer"
    }
    move_scan_out 3 [[$first findITerm QN] getNet]
    puts "scan_out\[3\] driven by [$first getName]"
  }
  default {
    error "unknown case $case"
  }
}

write_db $cases/$case.odb
puts "wrote $cases/$case.odb"
