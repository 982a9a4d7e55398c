# Bad top floorplan case

lassign $::env(FLOW_ARGS) floorplan_def placed_def chain_list bad_floorplan_def bad_placed_def bad_settings
source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl

# Keep the floorplan as it is, and the settings but for a wider outline
file copy -force flow/$::env(FLOW_LEVEL).tcl $bad_settings
set file [open $bad_settings a]
puts $file "set die_size {530.0 190.08}"
close $file
file copy -force $floorplan_def $bad_floorplan_def

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach abstract $::env(FLOW_ABSTRACTS) {
  read_lef $abstract.lef
}
read_def $placed_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Free the macros for the edits below
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Move an instance by a distance in microns
proc shift {inst dx dy} {
  global dbu
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
}

# Turn an instance where it stands
proc turn {inst orient} {
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  $inst setOrient $orient
  $inst setLocation $x $y
}

# Turn bank 0 of column 0 to the other planned orientation
set sram [$block findInst {u_line_store0.g_bank\[0\].u_line.u_macro}]
turn $sram [expr {[$sram getOrient] eq "R180" ? "MX" : "R180"}]
puts "Turned [$sram getName] to [$sram getOrient], against its bank's plan"

# Turn bank 0 of column 1 to an orientation outside the plan
set sram [$block findInst {u_line_store1.g_bank\[0\].u_line.u_macro}]
turn $sram R0
puts "Turned [$sram getName] to R0"

# Lift a partition off its port strip
shift [$block findInst u_subch1] 0 1.08
puts "Lifted u_subch1 by 1.08 um"

# Widen the channel east of partition 2
shift [$block findInst u_subch3] 2.16 0
puts "Moved u_subch3 2.16 um east"

# Put a flop into the keep-out of an SRAM
set sram [$block findInst {u_line_store2.g_bank\[0\].u_line.u_macro}]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$sram getBBox]
    $inst setLocation [expr {[$box xMin] - round(1.0 * $dbu) - [[$inst getMaster] getWidth]}] [expr {[$box yMin] + round(10.0 * $dbu)}]
    puts "Moved [$inst getName] 1 um west of [$sram getName]"
    break
  }
}

# Move core_clk off the centre and a return port over the next column
proc move_pin {name dx} {
  global dbu block
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set shape [list [$box getTechLayer] [expr {[$box xMin] + round($dx * $dbu)}] [$box yMin] \
    [expr {[$box xMax] + round($dx * $dbu)}] [$box yMax]]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin {*}$shape
}
move_pin core_clk 20.0
puts "Moved core_clk 20 um east of the centre"
move_pin {ret0_data[639]} 10.0
puts "Moved ret0_data\[639\] 10 um east, over column 1"

write_def $bad_placed_def
