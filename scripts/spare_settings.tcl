# Write a level's spare settings as JSON for the spare check
# Usage: tclsh scripts/spare_settings.tcl LEVEL OUT.json
lassign $argv level out
source flow/platform.tcl
source flow/$level.tcl
proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set group {}
foreach {master count} $spare_group {
  lappend group "[quote $master]: $count"
}
set file [open $out w]
puts $file "\{"
puts $file "  \"level\": [quote $level],"
puts $file "  \"prefix\": [quote $spare_prefix],"
puts $file "  \"group\": \{[join $group {, }]\},"
puts $file "  \"tie_low\": [quote $spare_tie_low],"
puts $file "  \"tie_high\": [quote $spare_tie_high],"
puts $file "  \"distance\": $spare_distance,"
puts $file "  \"units\": \[[join [lmap unit $spare_units {quote $unit}] {, }]\],"
puts $file "  \"physical\": \[[join [lmap cell $physical_cells {quote $cell}] {, }]\]"
puts $file "\}"
close $file
