# Routing

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
set build $::env(FLOW_BUILD)

# Read the design with its trees in every mode at both corners
read_db $build/cts.odb
source flow/scenes.tcl
set modes $::env(FLOW_MODES)
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  read_mode $mode $sdc
}
set_mode [lindex $modes 0]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $barred_cells

# Route globally
# Overflow stops the stage here, since detailed routing does not clear it.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
if {[catch {global_route -congestion_report_file $build/congestion.rpt -congestion_iterations $congestion_iterations} message]} {
  write_db $build/global_route_failed.odb
  error "global routing left overflow, see $build/congestion.rpt: $message"
}
puts "Global routing ended without overflow"

# Repair on global routes
# The routes follow each change, and hold keeps its margin for the extracted wires.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design {*}[expr {[info exists repair_case_ports] && $repair_case_ports ? {-case_ports} : {}}]
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -skip_pin_swap -hold_margin [expr {[info exists route_hold_margin] ? $route_hold_margin : $hold_margin}] \
  -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt

# Report timing on global routes
estimate_parasitics -global_routing
set report $build/global_route_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock -digits 1 >> $report
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "On global routes: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  $setup_slack [sta::total_negative_slack -max] $hold_slack]

# Stop short of detailed routing while timing is far off
# A miss beyond the floor is for placement or the tree to mend, and detailed routing takes the
# longest of all stages.
if {$setup_slack < -$route_slack_floor || $hold_slack < -$route_slack_floor} {
  write_db $build/global_route.odb
  error "timing misses by more than $route_slack_floor ps on global routes"
}
write_db $build/global_route.odb

# Route in detail
# ASAP7 has no antenna rules, so the router's antenna step finds nothing to cure.
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $detail_iterations -verbose 1
check_antennas -report_file $build/antenna.rpt

# Save before extraction
# Extraction drops the router's patches from the database, so the layout is written first.
write_db $build/route.odb
write_def $build/route.def

# Extract the routed wires for the ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/route.spef
