# Timing modes and corners

# Read the libraries of both corners
# A macro with a typical view alone serves both corners.
set scene_libraries [dict create]
foreach corner {SS FF} {
  set files [corner_libraries $corner]
  foreach abstract $::env(FLOW_ABSTRACTS) {
    lappend files ${abstract}_$corner.lib
  }
  foreach file $files {
    read_liberty $file
  }
  dict set scene_libraries $corner $files
}
foreach macro $macro_masters {
  read_liberty $nldm_dir/$macro.lib
  foreach corner {SS FF} {
    dict lappend scene_libraries $corner $nldm_dir/$macro.lib
  }
}

# Read a mode's constraints and time it at both corners
# The scenes stand before the constraints are read, so that the port budgets find the clock
# arrivals at every corner once the trees are built. Every clock of the mode is then propagated,
# since the budgets propagate only the clocks that exist when they are read.
proc read_mode {mode sdc} {
  global scene_libraries
  set_mode $mode
  set scenes [lmap scene [sta::scenes] {$scene name}]
  foreach corner {SS FF} {
    if {"${mode}_$corner" ni $scenes} {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $scene_libraries $corner]
    }
  }
  read_sdc -mode $mode $sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
