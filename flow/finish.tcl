# Finish

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
set build $::env(FLOW_BUILD)

# Read the repaired layout in every mode at both corners
read_db $build/eco.odb
source flow/scenes.tcl
set modes $::env(FLOW_MODES)
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  read_mode $mode $sdc
}
set_mode [lindex $modes 0]
source $rc_script

# Fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save before extraction
# Extraction drops the router's patches from the database, so the layout is written first.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical_cells $build/final.v

# List the inputs of the GDS merge
# Each cell library's layout has the name of its LEF without the scale.
set listing [open $build/final_merge.txt w]
puts $listing "tech $platform_dir/KLayout/asap7.lyt"
foreach lef [concat [list $tech_lef] $cell_lefs] {
  puts $listing "lef $lef"
}
foreach macro $macro_masters {
  puts $listing "lef $platform_dir/lef/$macro.lef"
}
foreach abstract $::env(FLOW_ABSTRACTS) {
  puts $listing "lef [file normalize $abstract.lef]"
}
foreach lef $cell_lefs {
  regsub {_1x_} [file tail $lef] {_} layout
  puts $listing "gds $platform_dir/gds/[file rootname $layout].gds"
}

# Add each partition's own final layout
# A partition's build folder holds the GDS of its final layout beside its abstract.
foreach abstract $::env(FLOW_ABSTRACTS) {
  set layout [file normalize [file dirname [file dirname $abstract]]/final.gds]
  if {![file exists $layout]} {
    error "no final layout $layout of partition [file tail $abstract]"
  }
  puts $listing "gds $layout"
}

# Leave the SRAMs empty
# The kit ships no layout of its SRAMs, so their cells stay empty in the GDS, as in the kit's
# own flow, and the merge is told so.
foreach macro $macro_masters {
  puts $listing "empty $macro"
}
close $listing

# Extract and report timing in every scene
# The kit has one set of extraction rules, so both corners read the same parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
set report $build/final_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
foreach scene [sta::scenes] {
  puts "Setup and hold in [$scene name] on extracted wires:"
  report_checks -path_delay min_max -scenes [$scene name] -format end -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
