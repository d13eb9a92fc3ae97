source [file join [file dirname [info script]] scan_chains.tcl]

set block [read_netlist $::env(NETLIST)]

proc whole_chain {block chain} {
  lassign [walk_chain $block $chain] length inversion flops problem
  if {$problem ne ""} {
    error "chain $chain must trace whole before it is broken: $problem"
  }
  return $flops
}

# chain 5 skips one flop: the SI of its middle flop moves to the QN net two flops back
set flops [whole_chain $block 5]
set middle [expr {[llength $flops] / 2}]
set flop [lindex $flops $middle]
set net [[[lindex $flops [expr {$middle - 2}]] findITerm QN] getNet]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $net
puts "break chain 5: SI of [$flop getName] (flop [expr {$middle + 1}] of [llength $flops]) moved to net [$net getName]"

# one flop of chain 9 leaves shift: its SE moves to cmd_valid, which is low during shift
set flops [whole_chain $block 9]
set middle [expr {[llength $flops] / 2}]
set flop [lindex $flops $middle]
set net [[$block findBTerm cmd_valid] getNet]
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $net
puts "break chain 9: SE of [$flop getName] (flop [expr {$middle + 1}] of [llength $flops]) moved to net [$net getName]"

write_verilog $::env(OUT)
