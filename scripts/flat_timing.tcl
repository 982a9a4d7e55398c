# Flat timing across the hierarchy

source flow/platform.tcl
source scripts/timing_levels.tcl
set folder [option out]
set corners {SS FF}
set modes {func shift}

# Clock targets of the specification
# Each group lists its clock, the registers it holds (top, a partition or all), the insertion
# limit (0 for none) and the skew limit, in ps.
set clock_groups {
  core_clk      core_clk all      600 100
  core_clk_top  core_clk top      600 80
  core_clk_0    core_clk u_subch0 600 80
  core_clk_1    core_clk u_subch1 600 80
  core_clk_2    core_clk u_subch2 600 80
  core_clk_3    core_clk u_subch3 600 80
  rd_clk0       rd_clk0  u_subch0 350 80
  rd_clk1       rd_clk1  u_subch1 350 80
  rd_clk2       rd_clk2  u_subch2 350 80
  rd_clk3       rd_clk3  u_subch3 350 80
  fab_clk       fab_clk  top      0   80
}

# Run every mode and corner and tabulate
if {![info exists ::env(DRB_SESSION)]} {
  puts "Flat timing of drb_top with its partitions, modes [join $modes {, }], corners [join $corners {, }]"
  set sources [describe_levels $corners]
  set sessions {}
  foreach mode $modes {
    foreach corner $corners {
      lappend sessions [list $mode $corner]
    }
  }
  lassign [run_sessions [info script] $sessions $folder] rows failed
  set failures [llength $failed]
  set report [open $folder/flat_timing.txt w]
  proc show {line} {
    global report
    puts $line
    puts $report $line
  }
  foreach line $sources {
    puts $report $line
  }

  # Tabulate slack
  show ""
  show [format "%-6s %-6s %12s %12s %12s %12s  %s" Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" Result]
  set slack_rows 0
  foreach row $rows {
    if {[lindex $row 0] ne "slack"} {
      continue
    }
    lassign $row kind mode corner setup_wns setup_tns hold_wns hold_tns
    incr slack_rows
    set passed [expr {$setup_wns >= 0 && $hold_wns >= 0}]
    show [format "%-6s %-6s %12.1f %12.1f %12.1f %12.1f  %s" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns \
      [expr {$passed ? "PASS" : "FAIL"}]]
    if {!$passed} {
      incr failures
    }
  }
  show "Slack in ps with the constraints' derates and uncertainty. Worst paths are in $folder/MODE_CORNER.log."

  # Tabulate clocks
  show ""
  show [format "%-13s %-6s %6s %14s %6s %9s %6s  %s" "Clock group" Corner Sinks "Insertion ps" Limit "Skew ps" Limit Result]
  set clock_rows 0
  foreach row $rows {
    if {[lindex $row 0] ne "clock"} {
      continue
    }
    lassign $row kind group corner sinks insertion insertion_limit skew skew_limit note
    incr clock_rows
    set passed [expr {$note eq "" && ($insertion_limit == 0 || $insertion <= $insertion_limit) && $skew <= $skew_limit}]
    show [format "%-13s %-6s %6d %14.1f %6s %9.1f %6.0f  %s" $group $corner $sinks $insertion \
      [expr {$insertion_limit == 0 ? "none" : $insertion_limit}] $skew $skew_limit [expr {$passed ? "PASS" : "FAIL $note"}]]
    if {!$passed} {
      incr failures
    }
  }
  show "Insertion is the latest (late) clock arrival at a group's register clock pins from the clock's port."
  show "Skew is the largest minus the smallest arrival, each taken midway between early and late, so OCV derates stay out of it."
  show "Groups of core_clk: all registers of both levels, the top's own and each partition's."
  close $report
  puts "Tables written to $folder/flat_timing.txt"

  foreach session $failed {
    puts "FAIL  session $session gave no results, see $folder/[join $session _].log"
  }
  set expected_slack [expr {[llength $modes] * [llength $corners]}]
  set expected_clocks [expr {[llength $clock_groups] / 5 * [llength $corners]}]
  if {$slack_rows != $expected_slack || $clock_rows != $expected_clocks} {
    puts "FAIL  $slack_rows slack rows and $clock_rows clock rows, $expected_slack and $expected_clocks expected"
    incr failures
  }
  if {$failures} {
    puts "FLAT TIMING FAIL ($failures failed)"
    exit 1
  }
  puts "FLAT TIMING PASS"
  exit 0
}

# Read the levels and the mode's constraints
lassign $::env(DRB_SESSION) mode corner
read_levels $corner
lassign [clock_tree_state] ::clock_tree_built widest most
set ::drb_flat 1
read_sdc sdc/drb_top_$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  puts "Clocks propagated"
} else {
  puts "Clocks ideal: no tree, $widest drives $most clock pins"
}

# Report slack
proc slack_figure {command} {
  with_output_to_variable text $command
  if {![regexp {(-?[0-9.]+(e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
    error "unreadable report of $command: $text"
  }
  return $value
}
set setup_wns [slack_figure {report_worst_slack -max -digits 3}]
set setup_tns [slack_figure {report_tns -max -digits 3}]
set hold_wns [slack_figure {report_worst_slack -min -digits 3}]
set hold_tns [slack_figure {report_tns -min -digits 3}]
puts "ROW slack $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
if {$mode ne "func"} {
  exit 0
}

# Measure each clock group
# Only standard cells count, since memories and clock gates are no sinks of the tree. A register
# belongs to the top unless its name lies under a partition instance.
foreach {group clock members insertion_limit skew_limit} $clock_groups {
  if {!$::clock_tree_built} {
    puts "ROW clock $group $corner 0 0 $insertion_limit 0 $skew_limit no_tree"
    continue
  }
  set lates {}
  set mids {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set partition [expr {[regexp {^(u_subch\d+)/} $name -> instance] ? $instance : "top"}]
    if {$members ne "all" && $members ne $partition} {
      continue
    }
    lassign [clock_arrival $pin $clock] early late
    lappend lates $late
    lappend mids [expr {($early + $late) / 2.0}]
  }
  if {[llength $lates] == 0} {
    puts "ROW clock $group $corner 0 0 $insertion_limit 0 $skew_limit no_registers"
    continue
  }
  set insertion [tcl::mathfunc::max {*}$lates]
  set skew [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
  puts "ROW clock $group $corner [llength $lates] $insertion $insertion_limit $skew $skew_limit {}"
}
