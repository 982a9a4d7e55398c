# Tie the spare flops' clock pins and ask the timer for its setup check
# Reads a level's final layout with its modes, moves the clock pin of every spare flop from its
# clock net to a tie net of its group, and runs check_setup, whose report sign-off's constrained
# check asks to be clean. Prints what the timer reports for the tied layout.

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
set build $::env(FLOW_BUILD)
read_db $build/final.odb
source flow/scenes.tcl
set ::clock_tree_built 1
foreach {mode sdc} $::env(FLOW_MODES) {
  read_mode $mode $sdc
}
set_mode func
set block [ord::get_db_block]
set tied 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${spare_prefix}* $name] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  regexp "^${spare_prefix}(\[0-9\]+)_" $name -> group
  set tie [$block findNet "${spare_prefix}${group}_tielox1_1_net"]
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect $tie
  incr tied
}
puts "Tied the clock pins of $tied spare flops"
check_setup -verbose
puts "check_setup done"
