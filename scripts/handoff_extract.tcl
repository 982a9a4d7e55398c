# Hand-off parasitics

lassign $::env(FLOW_ARGS) layout spef
source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
puts "Extracting $design_top from $layout into $spef"

# Read the final layout in every mode at both corners, as the finish stage does
# Extraction needs the cell libraries read. Without them it builds other resistor networks, with
# less than half the resistance on the partition's nets.
read_db $layout
source flow/scenes.tcl
set ::clock_tree_built 1
set modes $::env(FLOW_MODES)
foreach {mode sdc} $modes {
  read_mode $mode $sdc
}
set_mode [lindex $modes 0]

# Extract with the flow's rules and RC settings
# The kit has one set of extraction rules, which the flow times at both corners, so the fast
# corner's file comes from the same rules.
source $rc_script
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
puts "Wrote $spef"
