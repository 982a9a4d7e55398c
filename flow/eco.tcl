# Timing ECO

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
set build $::env(FLOW_BUILD)

# Read the routed design and its extracted wires in every mode at both corners
set from $::env(FLOW_FROM)
read_db $build/$from.odb
source flow/scenes.tcl
set modes $::env(FLOW_MODES)
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  read_mode $mode $sdc
}
set_mode [lindex $modes 0]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $barred_cells
read_spef $build/$from.spef

# Count what is left to mend
proc violations {} {
  set counts [dict create]
  dict set counts setup [expr {[sta::worst_slack -max] < 0}]
  dict set counts hold [expr {[sta::worst_slack -min] < 0}]
  foreach kind {max_slew max_capacitance max_fanout} {
    with_output_to_variable text [list report_check_types -$kind -violators]
    dict set counts $kind [regexp -all -line {VIOLATED} $text]
  }
  return $counts
}
set before [violations]
puts [format "On extracted wires: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts "Violations before the ECO: $before"

# Repair on the routed wires
# Only the nets that a repair touches are routed again, and every other wire stays as it is. Nets
# behind a port held by case analysis, such as the scan enable tree, show no slew while the case
# holds, so their ports are freed for one more repair: a weak inverter that setup repair had put
# in that tree left nine scan enable pins at 0.45 ns on the routed wires.
set case_free [expr {[info exists slew_repair_case] ? $slew_repair_case : {}}]
if {[tcl::mathop::+ {*}[dict values $before]] > 0 || [dict size $case_free] > 0} {
  global_route -start_incremental
  repair_design
  if {[dict size $case_free] > 0} {
    dict for {port value} $case_free {
      unset_case_analysis [get_ports $port]
    }
    repair_design
    dict for {port value} $case_free {
      set_case_analysis $value [get_ports $port]
    }
  }
  repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
  unset_dont_use $hold_delay_cells
  repair_timing -hold -skip_pin_swap -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
  set_dont_use $hold_delay_cells
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter $detail_iterations -verbose 1
  puts "Violations after the ECO, on partly estimated wires: [violations]"
} else {
  puts "Nothing to mend: the routed layout goes on unchanged"
}

# Save
write_db $build/eco.odb
write_def $build/eco.def
