# Arrival times at the leaves of a change's cones

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
set build $::env(FLOW_BUILD)

# Read the released layout with its parasitics in the functional mode at the slow corner
read_db $::env(FLOW_START)/final.odb
source flow/scenes.tcl
set ::clock_tree_built 1
read_mode func sdc/$::env(FLOW_LEVEL)_func.sdc
set_mode func
source $rc_script
read_spef $::env(FLOW_START)/final.spef

# Write the latest arrival at each listed pin
# The list names a leaf input or a candidate cut and the layout pin that drives it.
set sources [open $::env(FLOW_PINS)]
set arrivals [open $::env(FLOW_ARRIVALS) w]
while {[gets $sources line] >= 0} {
  lassign $line input inst pin
  set found [get_pins -quiet "$inst/$pin"]
  if {$found eq ""} {
    error "no pin $inst/$pin for $input"
  }
  set arrival [get_property $found arrival_max]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "no arrival at $inst/$pin for $input"
  }
  puts $arrivals "[expr {$input eq "candidate" ? "$inst/$pin" : $input}] [format %.1f $arrival]"
}
close $sources
close $arrivals
