# Power grid

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
set build $::env(FLOW_BUILD)

read_db $build/floorplan.odb

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps
# M1 and M2 follow the rows, and straps from the level's table cross them. The straps of the
# highest layer are the block's supply pins, where the level above lands.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer options} $straps {
  add_pdn_stripe -grid core -layer $layer {*}$options
}

# Connect the layers
# pdngen's default V6 arrays put their cuts 34 nm apart, where the rule asks for 45, so the
# M6 to M7 vias get a cut pitch of 78 nm.
set v6_pitch 0.078
add_pdn_connect -grid core -layers {M1 M2}
set lower M2
foreach layer [dict keys $straps] {
  if {$lower eq "M6" && $layer eq "M7"} {
    add_pdn_connect -grid core -layers [list $lower $layer] -cut_pitch $v6_pitch
  } else {
    add_pdn_connect -grid core -layers [list $lower $layer]
  }
  set lower $layer
}

# Reach the macros' supply pins
# The SRAMs' supply pins are M4 bars across their width. M5 straps over each SRAM cross them
# and join the core grid's M6 and M7 straps. The partitions' M6 straps are their supply pins,
# and the core grid's M7 straps cross them.
if {[info exists macro_halo]} {
  define_pdn_grid -name sram -macro -cells $macro_masters -halo $macro_halo -voltage_domains CORE
  add_pdn_stripe -grid sram -layer M5 {*}$sram_straps
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}

  set partition_masters [lmap abstract $::env(FLOW_ABSTRACTS) {file tail $abstract}]
  define_pdn_grid -name partition -macro -cells $partition_masters -halo $macro_halo -voltage_domains CORE
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $v6_pitch
}
pdngen

# Save
write_db $build/pdn.odb
write_def $build/pdn.def
