# Design-rule check of a metal-only change's final database
#
# Runs the router's own rule check on the whole layout and fails on any violation that it
# reports, or on a report that it does not write. The sign-off DRC judges the GDS apart from this.

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
read_db $::env(FLOW_DB)
source $rc_script
set report $::env(FLOW_REPORT)
file delete -force $report
drt::check_drc -output_file $report
if {![file exists $report]} {
  puts "Metal DRC: FAIL, no report $report"
  exit 1
}
set handle [open $report]
set count [regexp -all -line {^violation type:} [read $handle]]
close $handle
if {$count > 0} {
  puts "Metal DRC: FAIL, $count violations in $report"
  exit 1
}
puts "Metal DRC: PASS, no violation in $report"
