# Paths of a metal-only change
#
# Times the changed layout with its extracted parasitics in the functional mode at the slow corner
# and writes, for the data pin of each register that the change adds or changes, the worst setup
# path into it: its slack, the registers or ports at its two ends and the distance between them,
# and, cell by cell, the routed wire of the net that the path takes on to the next cell against the
# distance between the two cells. A path that crosses the core once has about as much wire as its
# ends are apart.

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
set build $::env(FLOW_BUILD)

read_db $build/final.odb
source flow/scenes.tcl
set ::clock_tree_built 1
read_mode func sdc/$::env(FLOW_LEVEL)_func.sdc
set_mode func
source $rc_script
read_spef $build/final.spef
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Routed length of a net's wires, in microns
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set length 0
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      set length [expr {$length + max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
    }
  }
  return [expr {$length / double($::units)}]
}

proc pin_point {pin} {
  set name [get_full_name $pin]
  set iterm [$::block findITerm $name]
  if {$iterm ne "NULL"} {
    set box [[$iterm getInst] getBBox]
  } else {
    set bterm [$::block findBTerm $name]
    set box [$bterm getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc apart {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The data pins of the change's registers
set ends {}
set listing [open $build/metal_used.txt]
while {[gets $listing line] >= 0} {
  lassign [split $line \t] inst master function
  if {[string match "register *" $function]} {
    lappend ends "$inst/D"
  }
}
close $listing
source $build/metal_patch.tcl
foreach entry $metal_changed_registers {
  lappend ends "[lindex $entry 0]/D"
}

set report [open $build/metal_paths.rpt w]
puts $report "# Worst setup path into each register that the change adds or changes, functional mode at SS on\
  extracted wires, written by flow/metal_paths.tcl"
puts $report "# Each hop: cell pin, the next cell's pin, the two cells' distance and the routed wire of the net between them (um)"
foreach end $ends {
  set pin [get_pins -quiet $end]
  if {$pin eq ""} {
    error "no pin $end"
  }
  set path_end [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
  if {$path_end eq ""} {
    error "no path to $end"
  }
  # The path's pins come from its end back to the clock's source: take them from the launching
  # register's output on
  set points [lreverse [[$path_end path] pins]]
  for {set i 0} {$i < [llength $points] - 1} {incr i} {
    set here [get_full_name [lindex $points $i]]
    set next [get_full_name [lindex $points [expr {$i + 1}]]]
    if {[file tail $here] in {CLK} && [file dirname $here] eq [file dirname $next]} {
      set points [lrange $points [expr {$i + 1}] end]
      break
    }
  }
  set start [lindex $points 0]
  set hops {}
  set wire 0.0
  set steps 0.0
  for {set i 0} {$i < [llength $points] - 1} {incr i} {
    set from [lindex $points $i]
    set to [lindex $points [expr {$i + 1}]]
    set is_port [expr {[get_ports -quiet [get_full_name $from]] ne ""}]
    if {[get_property $from direction] ne "output" && !$is_port} {
      continue
    }
    set db_net [$block findNet [get_full_name [get_net -of_objects $from]]]
    set length [expr {$db_net eq "NULL" ? 0.0 : [wire_length $db_net]}]
    set distance [apart [pin_point $from] [pin_point $to]]
    set wire [expr {$wire + $length}]
    set steps [expr {$steps + $distance}]
    lappend hops [format "    %-44s -> %-44s %7.1f %7.1f" [get_full_name $from] [get_full_name $to] $distance $length]
  }
  set distance [apart [pin_point $start] [pin_point $pin]]
  puts $report [format "%s: slack %.1f ps from %s, ends %.1f um apart, hops %.1f um, routed %.1f um" \
    $end [expr {[$path_end slack] * 1e12}] [get_full_name $start] $distance $steps $wire]
  puts $report [join $hops \n]
}
close $report
puts "Metal paths: [llength $ends] paths written to $build/metal_paths.rpt"
