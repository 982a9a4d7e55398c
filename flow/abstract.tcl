# Level abstract

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
file mkdir $build/abstract

# Read the level and one corner
# Each view is written in a session of its own, because with several corners loaded every view
# takes the slow corner's clock to output, which hides hold misses at the top.
read_db $::env(FLOW_FROM)
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}

# Read the macros and partitions at the same corner
# The kit's SRAMs have a typical view alone, which stands in at every corner.
foreach macro $macro_masters {
  read_liberty $nldm_dir/$macro.lib
}
foreach abstract $::env(FLOW_ABSTRACTS) {
  read_liberty ${abstract}_$corner.lib
}

# Write the physical view
# Every routing layer up to the level's top layer is blocked over the whole block, so the level
# above routes over it only on the layers beyond. The straps of the grid's pin layer are the
# supply pins. Each session writes the same view.
write_abstract_lef -bloat_occupied_layers $build/abstract/$design_top.lef
puts "Wrote $build/abstract/$design_top.lef"

# Read the views constraints without input drivers
# The view counts the clock port's driving cell into every arc, so the drivers stay out and the
# top's own drivers stand in their place.
set ::drb_views 1

# Time the clocks and wires of the source stage
# A routed source has its trees and extracted wires, written beside its database. A placed one
# has ideal clocks and estimated wires.
set spef [file rootname $::env(FLOW_FROM)].spef
set routed [file exists $spef]
set ::clock_tree_built $routed
read_sdc $::env(FLOW_SDC)
source $rc_script
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Write the timing view
set view $build/abstract/${design_top}_$corner.lib
write_timing_model -library_name ${design_top}_$corner $view
puts "Wrote $view"
