# Routing of a metal-only change by the router's own ECO method, for comparison
#
# Reads the edited layout, in which the change's nets have no wires, takes out the wires of every
# kept net that gains or loses pins too, and routes them all on the full database by an incremental global
# route and a detailed route, the router free to move other nets to clear its violations. Writes the
# router's violation report and the layout, from which scripts/metal_route_compare.py counts the nets
# whose wiring changed and the layers that they touch. The release flow routes by metal_route.tcl;
# this stage stands beside it to judge the two methods.

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
set build $::env(FLOW_BUILD)
set out $::env(FLOW_OUT)

read_db $build/metal_edit.odb
source $rc_script
set block [ord::get_db_block]

set touched 0
global_route -start_incremental
set listing [open $build/metal_nets.txt]
while {[gets $listing line] >= 0} {
  if {[lindex $line 0] in {branch prune}} {
    set net [$block findNet [lindex $line 1]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
close $listing
puts "Metal router ECO: $touched kept nets that gain or lose pins lose their wires"
# The flow's own layers: with the change's narrower range, the router routes anew the 7,676 nets
# that have wires above it.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -end_incremental
detailed_route -output_drc $out/router_drc.rpt -droute_end_iter $detail_iterations -verbose 1 -or_seed $metal_route_seed
write_def $out/router.def
