# Level netlist and parasitics

lassign $::env(FLOW_ARGS) def views
source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
file mkdir $views
puts "Writing the views of $design_top from $def into $views"

# Read kit, abstracts and layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach abstract $::env(FLOW_ABSTRACTS) {
  read_lef $abstract.lef
}
foreach lib $slow_libraries {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty $nldm_dir/$macro.lib
}
foreach abstract $::env(FLOW_ABSTRACTS) {
  read_liberty ${abstract}_SS.lib
}
read_def $def
set block [ord::get_db_block]

# Write the netlist without physical cells
# Taps and fillers have no Liberty view, and the timer would take them for empty modules.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $views/netlist.v
puts "Wrote $views/netlist.v without [join $physical {, }]"

# Extract a routed layout, estimate a placed one
# ASAP7 has one set of extraction rules, so one file serves both corners.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $rc_script
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/parasitics.spef
  set kind "extracted from the routing"
} else {
  estimate_parasitics -placement -spef_file $views/parasitics.spef
  set kind "estimated from the placement"
}
puts "Wrote $views/parasitics.spef, $kind"

# Record where the views came from
set file [open $views/source.tcl w]
puts $file [list set view_def $def]
puts $file [list set view_parasitics $kind]
close $file
