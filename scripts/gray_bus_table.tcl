# Gray bus table

source flow/platform.tcl
source scripts/timing_levels.tcl
set level [option level]
set folder [option out]
set corners {SS FF}
set delay_limit 700.0
set spread_limit 150.0

# Run the corners and tabulate
if {![info exists ::env(DRB_SESSION)]} {
  puts "Gray buses of $level at [join $corners { and }]"
  set sources [describe_levels $corners]
  lassign [run_sessions [info script] $corners $folder] rows failed

  set table [open $folder/gray_bus_table.txt w]
  foreach line $sources {
    puts $table $line
  }
  set failures [llength $failed]
  set header [format "%-16s %-6s %4s %10s %6s %11s %6s  %s" Bus Corner Bits "Delay ps" Limit "Spread ps" Limit Result]
  puts ""
  puts $header
  puts $table $header
  foreach row [lsort -index 0 $rows] {
    lassign $row bus corner bits delay spread clocks note
    if {$delay > $delay_limit} {
      lappend note delay
    }
    if {$spread > $spread_limit} {
      lappend note spread
    }
    set passed [expr {[llength $note] == 0}]
    set line [format "%-16s %-6s %4d %10.1f %6.0f %11.1f %6.0f  %s" $bus $corner $bits $delay $delay_limit \
      $spread $spread_limit [expr {$passed ? "PASS" : "FAIL [join $note {, }]"}]]
    puts $line
    puts $table $line
    if {!$passed} {
      incr failures
    }
  }
  foreach session $failed {
    puts "FAIL  session $session gave no table, see $folder/$session.log"
  }
  set clocks [lsort -unique [lmap row $rows {lindex $row 5}]]
  set notes [list \
    "Delay is the data arrival at the capture pin minus the launch clock's arrival at the launch register, the definition of set_max_delay -ignore_clock_latency." \
    "Spread is the latest minus the earliest of the bits' arrival times at their capture pins, each bit taken at its later transition, measured from the launch clock edge at its source." \
    "Both are late (setup) arrivals with the constraints' derates, at each corner in a session of its own. Clocks: [join $clocks {, }]."]
  foreach note $notes {
    puts $note
    puts $table $note
  }
  close $table
  puts "Table written to $folder/gray_bus_table.txt"

  set expected [expr {([option level] eq "drb_top" ? 8 : 2) * [llength $corners]}]
  if {[llength $rows] != $expected} {
    puts "FAIL  [llength $rows] rows, $expected expected"
    incr failures
  }
  if {$failures} {
    puts "GRAY BUS TABLE FAIL ($failures failed)"
    exit 1
  }
  puts "GRAY BUS TABLE PASS"
  exit 0
}

# Read the corner's levels and constraints
set corner $::env(DRB_SESSION)
read_levels $corner
lassign [clock_tree_state] ::clock_tree_built widest most
if {$level eq "drb_top"} {
  set ::drb_flat 1
  read_sdc sdc/drb_top_func.sdc
} else {
  read_sdc sdc/drb_subch_func.sdc
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  set clocks "propagated"
} else {
  set clocks "ideal, no tree ($widest drives $most clock pins)"
}
puts "Clocks $clocks"

# List the buses
# Each entry names the launch and capture registers up to the bit index. At the partition alone
# the timestamp starts at the ts_gray pins, and its arrival holds the top's share as input delay.
set buses {}
if {$level eq "drb_top"} {
  foreach column {0 1 2 3} {
    lappend buses timestamp$column u_timestamp.gray_q$column\[ u_subch$column/u_stamp.u_stamp_sync.stage_q\[0\]\[
    lappend buses write_pointer$column u_subch$column/u_buffer.wr_ptr_gray\[ u_subch$column/u_buffer.u_wr_ptr_sync.stage_q\[0\]\[
  }
} else {
  lappend buses timestamp_pins ts_gray\[ u_stamp.u_stamp_sync.stage_q\[0\]\[
  lappend buses write_pointer u_buffer.wr_ptr_gray\[ u_buffer.u_wr_ptr_sync.stage_q\[0\]\[
}

# Find each bus's bits by their index
# A bus starts at registers, or at the ts_gray pins of the partition alone.
proc bits_of {prefix} {
  set bits [dict create]
  set objects [get_cells -quiet $prefix*]
  if {[llength $objects] == 0} {
    set objects [get_ports -quiet [string trimright $prefix "\\\["]*]
  }
  foreach object $objects {
    set name [get_full_name $object]
    if {[string first $prefix $name] == 0 && [regexp {^(\d+)\]} [string range $name [string length $prefix] end] -> bit]} {
      dict set bits $bit $object
    }
  }
  return $bits
}

# Measure every bit
# Each bus is bounded by set_max_delay -ignore_clock_latency, so the timer starts its data
# arrival at the launch register's clock edge, and that arrival is the delay. The launch clock's
# own arrival is added back for the spread.
foreach {bus launch_prefix capture_prefix} $buses {
  set launches [bits_of $launch_prefix]
  set captures [bits_of $capture_prefix]
  set note ""
  if {[dict size $launches] == 0 || [lsort -integer [dict keys $launches]] ne [lsort -integer [dict keys $captures]]} {
    set note "bits_differ([dict size $launches]_launch,[dict size $captures]_capture)"
  }
  set delays {}
  set arrivals {}
  foreach bit [lsort -integer [dict keys $captures]] {
    if {![dict exists $launches $bit]} {
      continue
    }
    set launch [dict get $launches $bit]
    if {[get_ports -quiet [get_full_name $launch]] ne ""} {
      set from $launch
      set launch_arrival 0.0
    } else {
      set from [get_pins -of_objects $launch -filter "name == CLK"]
      set launch_arrival [lindex [clock_arrival $from] 1]
    }
    set to [get_pins -of_objects [dict get $captures $bit] -filter "name == D"]
    set ends [find_timing_paths -from $from -to $to -path_delay max]
    if {[llength $ends] == 0} {
      puts "$bus bit $bit: no path from [get_full_name $from] to [get_full_name $to]"
      set note "no_path_bit_$bit"
      continue
    }
    set delay [get_property [lindex $ends 0] arrival]
    set arrival [expr {$launch_arrival + $delay}]
    puts [format "%s bit %d: launch clock %.1f ps, arrival %.1f ps, delay %.1f ps" $bus $bit $launch_arrival $arrival $delay]
    lappend delays $delay
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    puts "ROW $bus $corner 0 0 0 [list $clocks] [expr {$note eq "" ? "no_bits" : $note}]"
    continue
  }
  set worst [tcl::mathfunc::max {*}$delays]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  puts "ROW $bus $corner [llength $arrivals] $worst $spread [list $clocks] [list $note]"
}
