source flow/setup.tcl

set database [expr {[info exists ::env(SRAM_DB)] ? $::env(SRAM_DB) : "$build/results/final.odb"}]
set mode [expr {[info exists ::env(SRAM_MODE)] ? $::env(SRAM_MODE) : "func"}]
puts "SRAM paths of $database in mode $mode"

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc picoseconds {value} {
  return [format %.1f $value]
}

if {![file isfile $database]} {
  stop "no database $database"
}
read_timing
read_db $database
set_parasitics

# constraints and parasitics
# Before the tree is built the clock port drives every sink, and the clock stays ideal. The SPEF of each
# corner is read after the constraints, as in the flow.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set ::clock_tree_built [expr {[llength [$clock_net getITerms]] < 64}]
read_constraints constraints/$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  puts "no clock tree, so the clock is ideal"
}
set spef_files {}
foreach {corner variable} {slow SRAM_SPEF_SS fast SRAM_SPEF_FF} {
  if {[info exists ::env($variable)]} {
    if {![file isfile $::env($variable)]} {
      stop "no SPEF $::env($variable)"
    }
    read_spef -corner $corner $::env($variable)
    lappend spef_files $::env($variable)
  }
}
if {[llength $spef_files] == 0} {
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
} elseif {[llength $spef_files] != 2} {
  stop "a SPEF for each corner, or none"
} else {
  puts "parasitics from [join $spef_files { and }]"
}

# macros
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] == 0} {
  stop "no SRAM macro in $database"
}

# worst slack of each macro's read and write paths
# Reads start at the macro's clock pin, and writes end at its address, data and enable pins.
proc worst {direction name corner delay} {
  set cell [get_cells $name]
  if {$direction eq "read"} {
    set paths [find_timing_paths -from $cell -path_delay $delay -corner $corner -group_path_count 1]
  } else {
    set paths [find_timing_paths -to [get_pins -of_objects $cell -filter "direction == input"] \
      -path_delay $delay -corner $corner -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    stop "$name has no $direction path at the $corner corner"
  }
  return [get_property [lindex $paths 0] slack]
}

set totals [dict create]
puts [format "%-36s %10s %10s %10s %10s" macro "read SS" "read FF" "write SS" "write FF"]
foreach name [lsort $macros] {
  set row [list $name]
  foreach {direction corner delay} {read slow max read fast min write slow max write fast min} {
    set slack [worst $direction $name $corner $delay]
    lappend row [picoseconds $slack]
    set key "$direction $corner $delay"
    if {![dict exists $totals $key] || $slack < [dict get $totals $key]} {
      dict set totals $key $slack
    }
  }
  puts [format "%-36s %10s %10s %10s %10s" {*}$row]
}

puts ""
foreach {direction corner delay check} {read slow max setup read fast min hold write slow max setup write fast min hold} {
  puts "FIGURE sram_${direction}_${check}_[expr {$corner eq {slow} ? {ss} : {ff}}] [picoseconds [dict get $totals "$direction $corner $delay"]] ps"
}
puts "estimate: the macro views are typical only, with the derates of constraints/$mode.sdc"
exit 0
