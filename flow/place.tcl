# Placement

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
set build $::env(FLOW_BUILD)

read_db $build/scan.odb
foreach lib $slow_libraries {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty $nldm_dir/$macro.lib
}

# Read constraints with ideal clocks and derates
set ::clock_tree_built 0
set_timing_derate -early [expr {1.0 - $timing_derate}]
set_timing_derate -late [expr {1.0 + $timing_derate}]
read_sdc $::env(FLOW_SDC)
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $barred_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place globally
global_placement -timing_driven -density $place_density -random_seed $::env(FLOW_SEED)

# Stitch the scan chains
source flow/scan_stitch.tcl

# Root the scan enable tree
# The port is held by case analysis in the functional constraints, so buffer_ports passes it
# over. A buffer of its own at the pin lets repair build the scan enable a tree.
set enable_pin [[[$block findBTerm $scan_enable_port] getBPins] getBBox]
set core [$block getCoreArea]
set root_x [expr {min(max([$enable_pin xCenter], [$core xMin] + $dbu), [$core xMax] - $dbu) / double($dbu)}]
set root_y [expr {min(max([$enable_pin yCenter], [$core yMin] + $dbu), [$core yMax] - $dbu) / double($dbu)}]
insert_buffer -buffer_cell $scan_enable_buffer -net $scan_enable_port -location [list $root_x $root_y] \
  -buffer_name scan_enable_root -net_name scan_enable_tree

# Buffer ports and repair
estimate_parasitics -placement
buffer_ports
repair_design -case_ports

# Legalize
detailed_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
set report $build/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
puts "Setup and hold at SS with [expr {100 * $timing_derate}]% derates:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Save
write_db $build/place.odb
write_def $build/place.def
