# Bad targets case

lassign $::env(FLOW_ARGS) floorplan_def placed_def bad_floorplan_def bad_placed_def
source flow/platform.tcl

# Drop every other row from the floorplan
# With half the rows the floorplan's utilization doubles.
set source [open $floorplan_def]
set target [open $bad_floorplan_def w]
set row 0
while {[gets $source line] >= 0} {
  if {[string match "ROW *" $line] && [incr row] % 2 == 0} {
    continue
  }
  puts $target $line
}
close $source
close $target
puts "Dropped every other row of the floorplan"

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $placed_def
set db [ord::get_db]
set block [ord::get_db_block]

# Turn two cells in five into SLVT
set swapped 0
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)R$} $name -> stem] || [string match TAPCELL* $name]} {
    continue
  }
  if {[incr count] % 5 < 2} {
    $inst swapMaster [$db findMaster ${stem}SL]
    incr swapped
  }
}
write_def $bad_placed_def
puts "Turned $swapped of $count RVT cells into SLVT"
