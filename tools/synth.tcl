# Synthesis

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
source flow/platform.tcl
source flow/$level.tcl
set_thread_count $::env(FLOW_THREADS)

# Read libraries, macros last
read_liberty $slow_libraries
foreach macro $macro_masters {
  read_liberty $nldm_dir/$macro.lib
}
foreach abstract $::env(FLOW_ABSTRACTS) {
  read_liberty ${abstract}_SS.lib
}
read_lef $tech_lef
read_lef $cell_lefs
flow_source $rc_script
set_dont_use $synthesis_barred_cells

# Keep every register under its source name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

# Keep the level's units apart
if {[info exists kept_modules]} {
  set_keep_hierarchy -in_place $kept_modules
}

# Read design and constraints
read_rtl -top $design_top {*}$::env(FLOW_RTL)
link_design $design_top
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# Map and write, keeping the inner stages for the equivalence check
synthesize -stages $build/stages
report_results
write_netlist -flat -paths $build/synth.v

# Count cells by threshold voltage and by cell
set vt_names {R RVT L LVT SL SLVT}
set total 0
array set by_vt {RVT 0 LVT 0 SLVT 0 macro 0}
array set by_cell {}
set netlist [open $build/synth.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> cell]} {
    continue
  }
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $cell -> base vt]} {
    set group [dict get $vt_names $vt]
  } elseif {$cell in $macro_masters} {
    set base $cell
    set group macro
  } else {
    continue
  }
  incr total
  incr by_vt($group)
  incr by_cell($base)
}
close $netlist

set slvt_share [expr {$total ? 100.0 * $by_vt(SLVT) / $total : 0.0}]
set report [open $build/synth_cells.rpt w]
puts $report "design $design_top"
puts $report "cells $total"
puts $report "planned $planned_cells"
puts $report [format "against_plan_pct %.1f" [expr {100.0 * $total / $planned_cells}]]
foreach group {RVT LVT SLVT macro} {
  puts $report [format "vt %-5s %7d %5.1f%%" $group $by_vt($group) [expr {$total ? 100.0 * $by_vt($group) / $total : 0}]]
}
foreach base [lsort [array names by_cell]] {
  puts $report [format "cell %-16s %7d" $base $by_cell($base)]
}
close $report

puts [format "Cells: %d against a planned %d (%.0f%%)" $total $planned_cells [expr {100.0 * $total / $planned_cells}]]
puts [format "Threshold voltage: RVT %d, LVT %d, SLVT %d (%.1f%% SLVT, limit 25%%)" $by_vt(RVT) $by_vt(LVT) $by_vt(SLVT) $slvt_share]
if {$slvt_share > 25.0} {
  error [format "SLVT share %.1f%% is over the 25%% limit" $slvt_share]
}
