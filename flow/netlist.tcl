# Netlist of a placed database

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
set build $::env(FLOW_BUILD)

read_db $build/$::env(FLOW_STAGE).odb
foreach lib $slow_libraries {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty $nldm_dir/$macro.lib
}
foreach abstract $::env(FLOW_ABSTRACTS) {
  read_liberty ${abstract}_SS.lib
}

# Find the physical-only cells
# Taps, fill and other cells without a timing view carry no logic, so they stay out.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $physical && [get_lib_cells -quiet */$master] eq ""} {
    lappend physical $master
  }
}
puts "Leaving out the physical-only cells [join $physical {, }]"

# Write the netlist
write_verilog -remove_cells $physical $::env(FLOW_NETLIST)
puts "Wrote $::env(FLOW_NETLIST) from $::env(FLOW_STAGE).odb"
