source [file join [file dirname [info script]] scan_chains.tcl]

set netlist $::env(NETLIST)
set work $::env(WORK)
set block [read_netlist $netlist]

# chains from the netlist
set lengths {}
set inversions {}
set traced {}
set broken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [walk_chain $block $chain] length inversion flops problem
  if {$problem ne ""} {
    puts "trace chain $chain: broken $problem"
    incr broken
  } else {
    puts "trace chain $chain: $length flops, [expr {$inversion ? {inverting} : {non-inverting}}]"
  }
  lappend lengths $length
  lappend inversions $inversion
  lappend traced [expr {$problem eq ""}]
}

# every scan flop on exactly one chain
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_scan_flop $master]} {
    incr scan_flops
  } elseif {[string match DFF* [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
set unchained [expr {$scan_flops - [array size on_chain]}]
puts "trace: $scan_flops scan flops, [array size on_chain] on traced chains, $unchained on none"
puts "trace: [llength $plain_flops] flops without scan: [join $plain_flops {, }]"

# Runs twice the longest chain, so a chain that is up to twice as long as traced is still measured.
set longest [tcl::mathfunc::max {*}$lengths [expr {($scan_flops + $chain_count - 1) / $chain_count}]]
set cycles [expr {2 * $longest + 256}]

set file [open $work/scan_chains.vh w]
puts $file "// written by scripts/scan_trace.tcl from $netlist"
puts $file "localparam CYCLES = $cycles;"
puts $file "localparam SCAN_FLOPS = $scan_flops;"
puts $file "localparam UNCHAINED_FLOPS = $unchained;"
puts $file "initial begin"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $file "  traced_length\[$chain\] = [lindex $lengths $chain];"
  puts $file "  traced_inversion\[$chain\] = [lindex $inversions $chain];"
  puts $file "  traced_whole\[$chain\] = [lindex $traced $chain];"
}
puts $file "end"
close $file

# remaining inputs held low
set widths [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set name [$bterm getName]
  set index 0
  regexp {^(.*)\[([0-9]+)\]$} $name -> name index
  if {$name in {clk rst_n scan_en scan_in}} {
    continue
  }
  if {![dict exists $widths $name] || [dict get $widths $name] <= $index} {
    dict set widths $name [expr {$index + 1}]
  }
}
set file [open $work/scan_ports.vh w]
puts $file "// written by scripts/scan_trace.tcl from $netlist"
foreach name [lsort [dict keys $widths]] {
  puts $file "  .$name\({[dict get $widths $name]{1'b0}}),"
}
close $file
puts "trace: [dict size $widths] input ports held low, $broken broken chains"
