# Broken scan chain case

lassign $::env(FLOW_ARGS) def chain_list bad_views
source flow/platform.tcl
file mkdir $bad_views

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]

# Read the flops of chains 2, 4 and 6
set file [open $chain_list]
set flops [dict create]
while {[gets $file line] >= 0} {
  lassign $line chain position domain name
  dict set flops $chain $position $name
}
close $file
proc flop {chain position} {
  global block flops
  set inst [$block findInst [dict get $flops $chain $position]]
  if {$inst eq "NULL"} {
    error "no flop at position $position of chain $chain"
  }
  return $inst
}

# Pass flop 100 of chain 2 by
# Flop 101 takes the scan input of flop 100, so the chain loses a flop and its polarity.
set skipped [flop 2 100]
set next [[flop 2 101] findITerm SI]
set bypass [[$skipped findITerm SI] getNet]
$next disconnect
$next connect $bypass
puts "Chain 2 passes [$skipped getName] by"

# Swap the scan inputs of chains 4 and 6
set first [[flop 4 0] findITerm SI]
set second [[flop 6 0] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "Chains 4 and 6 take each other's scan input"

# Write the netlist without taps and fillers, which a routed layout holds too
set physical [lsearch -all -inline -regexp [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {^(TAPCELL|FILLER|DECAP)}]
write_verilog -remove_cells $physical $bad_views/netlist.v
set file [open $bad_views/source.tcl w]
puts $file [list set view_def "$def, with chain 2 one flop short and chains 4 and 6 crossed"]
puts $file [list set view_parasitics none]
close $file
puts "Wrote $bad_views/netlist.v"
