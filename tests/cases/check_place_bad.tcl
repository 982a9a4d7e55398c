# Bad placement inputs for the placement gate

# Add a constraint that matches nothing
set_false_path -to [get_pins no_such_register/D]

# Leave the read-clock registers unclocked
delete_clock [get_clocks rd_clk]

# Cut one cell's supply pin
set bad_block [ord::get_db_block]
foreach bad_inst [$bad_block getInsts] {
  set bad_iterm [$bad_inst findITerm VDD]
  if {$bad_iterm ne "NULL"} {
    $bad_iterm disconnect
    break
  }
}

# Stack the second macro on the first
set bad_macros {}
foreach bad_inst [$bad_block getInsts] {
  if {[$bad_inst isBlock]} {
    lappend bad_macros $bad_inst
  }
}
if {[llength $bad_macros] >= 2} {
  lassign [[lindex $bad_macros 0] getOrigin] bad_x bad_y
  [lindex $bad_macros 1] setOrigin $bad_x $bad_y
}
