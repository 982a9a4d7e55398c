# Top environment

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs further, because their views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Drive every input from a BUFx2
# Set drb_views before reading this file to leave the drivers out. The block's timing views are
# written that way, because a view counts the clock driver into every arc.
if {![info exists ::drb_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Load every output with a buffer input and 20 um of wire
set_load 4 [all_outputs]

# Find the register that port budgets count from
# Sign-off reads each partition as a block, so the mean clock arrival counts the top's own
# registers alone. With drb_flat set, for timing the top flat with the partitions' netlists, the
# reference is taken from the same registers, the one nearest their mean.
proc port_reference {clock} {
  if {![info exists ::drb_flat] || ![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [at_mean_arrival $clock]
  }
  set_propagated_clock [get_clocks $clock]
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match u_subch* $name] || ![string match *_ASAP7_75t_* $cell] || [string match ICG* $cell]} {
      continue
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      lappend arrivals [list [expr {($early + $late) / 2.0}] $pin]
    }
  }
  if {[llength $arrivals] == 0} {
    error "port_reference: no register of the top takes $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
  set nearest [lindex [lsort -real -index 0 [lmap entry $arrivals {list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]}]] 0 1]
  puts [format "port_reference: %s from %s, %.1f ps from the mean of %d top registers" $clock [get_full_name $nearest] \
    [expr {abs([lindex [lsearch -inline -index 1 $arrivals $nearest] 0] - $mean)}] [llength $arrivals]]
  return [list -clock $clock -reference_pin $nearest]
}
