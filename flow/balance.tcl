# Clock balance through the hierarchy

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
source flow/hierarchy.tcl
set build $::env(FLOW_BUILD)

# Read the routed design and its extracted wires
read_db $build/route.odb
source flow/scenes.tcl
set modes $::env(FLOW_MODES)
set main_mode [lindex $modes 0]
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  read_mode $mode $sdc
}
set_mode $main_mode
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $build/route.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build/balance.rpt w]
puts $report [join [report_insertion routed] \n]
puts $report [join [report_macro_pins routed] \n]

# Measure each partition's lead on the extracted wires
# The tree was balanced on estimated wires, and routing moves the top's registers and the
# partitions' pins by different amounts.
set leads [dict create]
foreach clock [dict keys $clock_limits] {
  set targets [dict create SS [register_mean $clock SS] FF [register_mean $clock FF]]
  foreach pin [partition_clock_pins $clock] {
    dict set leads [get_full_name $pin] [list $clock $targets [partition_lead $pin $clock $targets]]
  }
}

# Set each pin's buffers again
# The buffers in front of the pin are taken out and a new run of them is built, whose delay at
# SS is the old run's plus the lead. Both delays are read on estimated wires, with every new
# buffer legalized before it is timed and every other cell locked, so that only the difference
# between them counts.
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match *_partition_pad* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
dict for {name entry} $leads {
  lassign $entry clock targets lead
  set pin [get_pins $name]
  estimate_parasitics -placement
  set with_pads [partition_arrival $pin $clock SS]
  set pads [partition_pads $pin $clock]
  set pad_names [lmap pad $pads {$pad getName}]
  foreach pad $pads {
    $pad setDoNotTouch 0
  }
  if {[llength $pad_names] > 0} {
    remove_buffers {*}$pad_names
  }
  if {[llength [partition_pads $pin $clock]] > 0} {
    error "buffers in front of $name were not removed"
  }
  estimate_parasitics -placement
  set delay [expr {$with_pads - [partition_arrival $pin $clock SS] + [lindex $lead 0]}]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yMax]) / $dbu + $macro_halo + 0.5}]]
  set added [pad_partition_pin $pin $clock $delay $hierarchy_balance_tolerance $hierarchy_pad_cells $location]
  set line [format "Partition pin %s: lead %.1f ps at SS and %.1f ps at FF on extracted wires, %d buffers taken out, %d put in for %.1f ps at SS" \
    $name {*}$lead [llength $pad_names] $added $delay]
  puts $line
  puts $report $line
}

# Free the other cells again
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $build/balance_drc.rpt -droute_end_iter $detail_iterations -verbose 1

# Save before extraction
# Extraction drops the router's patches from the database, so the layout is written first.
write_db $build/balance.odb
write_def $build/balance.def
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/balance.spef

# Report the leads on the new extraction
read_spef $build/balance.spef
dict for {name entry} $leads {
  lassign $entry clock targets lead
  set targets [dict create SS [register_mean $clock SS] FF [register_mean $clock FF]]
  set line [format "Partition pin %s: lead %.1f ps at SS and %.1f ps at FF after the balance" \
    $name {*}[partition_lead [get_pins $name] $clock $targets]]
  puts $line
  puts $report $line
}
puts $report [join [report_insertion balanced] \n]
puts $report [join [report_macro_pins balanced] \n]
close $report
