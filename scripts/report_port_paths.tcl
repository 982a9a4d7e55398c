# Report the worst paths between a level's final layout and a group of ports
# FLOW_ARGS: PATTERN OUT. Reads the final database and its extraction in every mode, and writes
# the worst setup and hold path to and from the ports that PATTERN matches at each corner of the
# functional mode, with the mean place of the cells of one unit against the ports' mean place.

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
lassign $::env(FLOW_ARGS) pattern unit out
set build $::env(FLOW_BUILD)
read_db $build/final.odb
source flow/scenes.tcl
set ::clock_tree_built 1
read_mode func sdc/$::env(FLOW_LEVEL)_func.sdc
set_mode func
read_spef $build/final.spef
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $out w]

# Mean places
set sx 0.0; set sy 0.0; set n 0
foreach inst [$block getInsts] {
  if {[string match "$unit.*" [$inst getName]]} {
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    incr n
  }
}
set px 0.0; set py 0.0; set m 0
foreach port [$block getBTerms] {
  if {[string match $pattern [$port getName]]} {
    set box [$port getBBox]
    set px [expr {$px + ([$box xMin] + [$box xMax]) / 2.0}]
    set py [expr {$py + ([$box yMin] + [$box yMax]) / 2.0}]
    incr m
  }
}
if {$n == 0 || $m == 0} {
  error "no cells of $unit ($n) or no ports $pattern ($m)"
}
puts $report [format "%d cells of %s, mean at (%.1f, %.1f) um; %d ports %s, mean at (%.1f, %.1f) um; %.1f um apart" \
  $n $unit [expr {$sx / $n / $units}] [expr {$sy / $n / $units}] $m $pattern [expr {$px / $m / $units}] \
  [expr {$py / $m / $units}] [expr {hypot($sx / $n - $px / $m, $sy / $n - $py / $m) / $units}]]
close $report
foreach scene {func_SS func_FF} {
  foreach {direction option} {to -to from -from} {
    foreach {kind delay} {setup max hold min} {
      set report [open $out a]
      puts $report "== $scene, $kind, $direction the ports"
      close $report
      report_checks -scenes $scene -path_delay $delay $option [get_ports $pattern] -format full_clock_expanded \
        -digits 1 -fields {fanout cap slew} >> $out
    }
  }
}
puts "Wrote $out"
