# Clock tree

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
source $::env(FLOW_TOOL_OPTIONS)
source flow/hierarchy.tcl
set build $::env(FLOW_BUILD)

# Read the placed design at both corners
# The trees are built in the functional mode alone, and the other modes join for the repairs.
read_db $build/place.odb
source flow/scenes.tcl
set modes $::env(FLOW_MODES)
set main_mode [lindex $modes 0]
set ::clock_tree_built 0
read_mode {*}[lrange $modes 0 1]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $barred_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find a port's place just inside the core
proc inside_pin {bterm} {
  global core dbu
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin] + $dbu), [$core xMax] - $dbu)}]
  set y [expr {min(max([$pin yCenter], [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Move each root mux beside its clock pin behind a port buffer
# Placement puts the muxes where their scan and test inputs pull them, which left the read clock's
# mux by the north edge, a whole die height from its pin on the south edge. The tree starts at the
# mux, so the mux goes to the first row inside its pin, and a buffer at the pin drives it.
set stub_nets {}
set root_muxes {}
foreach port [dict keys $clock_roots] {
  set bterm [$block findBTerm $port]
  set muxes [lsort -unique [lmap iterm [[$bterm getNet] getITerms] {expr {[[$iterm getInst] isBlock] ? [continue] : [$iterm getInst]}}]]
  if {[llength $muxes] != 1} {
    error "$port drives [llength $muxes] cells, where one root mux is expected"
  }
  set mux [lindex $muxes 0]
  lappend root_muxes $mux
  lassign [inside_pin $bterm] pin_x pin_y
  set width [[$mux getMaster] getWidth]
  set height [[$mux getMaster] getHeight]
  set x [expr {min(max(round($pin_x * $dbu) - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  switch [dict get $clock_roots $port] {
    north {set y [expr {[$core yMax] - $height}]}
    south {set y [$core yMin]}
    east {
      set x [expr {[$core xMax] - $width}]
      set y [expr {round($pin_y * $dbu) - $height / 2}]
    }
    west {
      set x [$core xMin]
      set y [expr {round($pin_y * $dbu) - $height / 2}]
    }
    default {error "root mux of $port on an unknown edge"}
  }
  $mux setLocation $x $y
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $port_clock_buffer -net [[$bterm getNet] getName] \
    -location [list $pin_x $pin_y] -buffer_name ${port}_port -net_name ${port}_stub]]
  lappend stub_nets [$bterm getNet]

  # Leave a stub that also feeds partitions to the tree builder
  # The builder then balances the mux's tree against the partitions' own insertion, which their
  # views give, so that their clock pins are reached early by that much.
  set stub [[$buffer getFirstOutput] getNet]
  if {1 ni [lmap iterm [$stub getITerms] {[$iterm getInst] isBlock}]} {
    lappend stub_nets $stub
  }
  puts [format "Root mux %s of %s moved to %.2f %.2f" [$mux getName] $port [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Split the scan clock halfway between the root muxes
# scan_clk feeds both muxes. A buffer at its pin drives a second one halfway between them, whose
# wires to the two are of one length, so that in shift both domains take the scan clock at once.
set bterm [$block findBTerm $scan_clock]
lassign [inside_pin $bterm] pin_x pin_y
set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $port_clock_buffer -net [[$bterm getNet] getName] \
  -location [list $pin_x $pin_y] -buffer_name ${scan_clock}_port -net_name ${scan_clock}_trunk]]
set trunk [[$buffer getFirstOutput] getNet]
set x 0.0
set y 0.0
foreach mux $root_muxes {
  set x [expr {$x + double([[$mux getBBox] xCenter]) / $dbu / [llength $root_muxes]}]
  set y [expr {$y + double([[$mux getBBox] yCenter]) / $dbu / [llength $root_muxes]}]
}
set block_pins [lmap iterm [$trunk getITerms] {expr {[[$iterm getInst] isBlock] ? [sta::find_pin [$iterm getName]] : [continue]}}]
if {[llength $block_pins] == 0} {
  set split [sta::sta_to_db_inst [insert_buffer -buffer_cell $port_clock_buffer -net [$trunk getName] \
    -location [list $x $y] -buffer_name ${scan_clock}_split -net_name ${scan_clock}_roots]]
} else {
  set mux_pins [lmap iterm [$trunk getITerms] {expr {[$iterm isInputSignal] && ![[$iterm getInst] isBlock] ? [sta::find_pin [$iterm getName]] : [continue]}}]
  set split [sta::sta_to_db_inst [insert_buffer -buffer_cell $port_clock_buffer -load_pins $mux_pins \
    -location [list $x $y] -buffer_name ${scan_clock}_split -net_name ${scan_clock}_roots]]
}
lappend stub_nets [$bterm getNet] $trunk [[$split getFirstOutput] getNet]

# Give the partitions' scan clock pins a branch of their own
# One strong buffer at the middle of the pins drives them all, and its branch is balanced once
# the trees stand.
set scan_blocks ""
if {[llength $block_pins] > 0} {
  set block_x 0.0
  set block_y 0.0
  foreach pin $block_pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set block_x [expr {$block_x + double([$box xCenter]) / $dbu / [llength $block_pins]}]
    set block_y [expr {$block_y + double([$box yCenter]) / $dbu / [llength $block_pins]}]
  }
  set block_y [expr {min($block_y + 2 * $macro_halo, double([$core yMax]) / $dbu)}]
  set scan_blocks [sta::sta_to_db_inst [insert_buffer -buffer_cell $clock_root_buffer -load_pins $block_pins \
    -location [list $block_x $block_y] -buffer_name ${scan_clock}_blocks -net_name ${scan_clock}_blocks]]
  $scan_blocks setDoNotTouch 1
  lappend stub_nets [[$scan_blocks getFirstOutput] getNet]
  puts [format "Scan clock pins of %d partitions driven from %.2f %.2f" [llength $block_pins] $block_x $block_y]
}
puts [format "Scan clock split at %.2f %.2f" $x $y]

# Buffer the inputs that placement left bare
# Placement buffers no input under case analysis, but scan_in switches in shift. The buffers are
# held, since setup repair in the functional mode, where scan_in is constant, takes them out.
set buffered 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set bare 0
  foreach pattern $bare_inputs {
    if {[string match $pattern $port]} {
      set bare 1
    }
  }
  if {[$bterm getIoType] ne "INPUT" || !$bare} {
    continue
  }
  regsub -all {[][]} $port {_} base
  set buffer [insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] -location [inside_pin $bterm] \
    -buffer_name ${base}_port -net_name ${base}_buffered]
  [sta::sta_to_db_inst $buffer] setDoNotTouch 1
  incr buffered
}
puts "Buffered $buffered bare inputs"

# Give asynchronous resets a branch of their own
# In shift the read side's reset synchronizer takes core_rst_n against the scan clock, and its
# removal check needs delay that the other 2,000 loads of the synchronous reset must not pay.
# Every asynchronous reset pin behind an input's buffers gets a buffer of its own beside it, and
# the nets ahead of that buffer are held, so that hold repair adds the delay on the branch.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set nets [list [$bterm getNet]]
  set trunk {}
  set pins {}
  set others 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    lappend trunk $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] in $async_reset_pins} {
        lappend pins $iterm
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      } else {
        incr others
      }
    }
  }
  if {[llength $pins] == 0 || $others == 0} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    set x [expr {$x + double([[[$iterm getInst] getBBox] xCenter]) / $dbu / [llength $pins]}]
    set y [expr {$y + double([[[$iterm getInst] getBBox] yCenter]) / $dbu / [llength $pins]}]
  }
  set net [[lindex $pins 0] getNet]
  set loads [lmap iterm $pins {expr {[$iterm getNet] eq $net ? [sta::find_pin [$iterm getName]] : [error "asynchronous resets of [$bterm getName] lie on several nets"]}}]
  set buffer [insert_buffer -buffer_cell $port_buffer -load_pins $loads -location [list $x $y] \
    -buffer_name [$bterm getName]_async -net_name [$bterm getName]_async]
  [sta::sta_to_db_inst $buffer] setDoNotTouch 1
  foreach net $trunk {
    $net setDoNotTouch 1
  }
  puts "Gave [llength $pins] asynchronous reset pins of [$bterm getName] a branch of their own"
}
detailed_placement

# Estimate clock wires on the clock layers
# The platform's clock wire value reads more than twice the resistance of M5, where the trees run.
set_wire_rc -clock -layer $clock_wire_layer

# Take the late clock pins off the trees
# The tree builder would put the SRAMs' clock pins on a tree of their own, apart from the
# registers whose data they take. They are hung on the register trees once those are built.
set late_pins {}
if {[info exists late_clock_masters]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $late_clock_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal] && [sta::is_clock [sta::find_pin [$iterm getName]]]} {
        lappend late_pins $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }
  puts "Took [expr {[llength $late_pins] / 2}] macro clock pins off the trees"
}

# Leave the clock ports that meet only a partition's pin
# Such a port faces the pin that it feeds across the port strip, through its port buffer, so it
# needs no tree. A tree there would delay the clock against its DFI data, which passes one
# buffer alone.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || ![sta::is_clock [sta::find_pin [$bterm getName]]]} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffered [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
    set loads [$buffered getITerms]
    if {[llength $loads] > 1 && 0 ni [lmap iterm $loads {expr {[$iterm isOutputSignal] || [[$iterm getInst] isBlock]}}]} {
      lappend stub_nets $net $buffered
    }
  } elseif {[llength $loads] > 0 && 0 ni [lmap iterm $loads {[$iterm getInst] isBlock}]} {
    lappend stub_nets $net
  }
}

# Build the trees
# Each tree starts at its root mux. The pin's net to the mux is a stub of one row and gets no
# buffers, which saved 45 ps of insertion. Every clock gate is a leaf with a tree of its own behind
# it, balanced against the free branches. The skew bound leaves half the domain's limit to routing
# and the corners, and the slew bound keeps the pins well inside the typical corner's limit.
set_cts_config -skip_nets [lmap net $stub_nets {$net getName}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr $clock_ndr {*}$tree_options
report_cts -out_file $build/cts.rpt

# Hang the late clock pins on the register trees
# A leaf is a net of a tree that reaches register clock pins through buffers alone. Each macro
# clock pin gets a buffer of its own beside the macro, of the size of the nearest leaf's driver,
# and fed from the net macro_clock_levels above that leaf. One level up clocks the macro with
# the leaf's registers, and each further level clocks it one buffer earlier, which the macro's
# hold on its inputs takes.
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$inst getFirstOutput] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr registers
      }
    }
    if {$registers > 0 && [$net getFirstOutput] ne "NULL"} {
      lappend leaves $net
    }
  }
  return $leaves
}
proc feeding_net {net levels root} {
  for {set level 0} {$level < $levels && $net ne $root} {incr level} {
    set driver [[$net getFirstOutput] getInst]
    set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  return $net
}
set leaves_of [dict create]
set hung 0
foreach {iterm net} $late_pins {
  if {![dict exists $leaves_of $net]} {
    dict set leaves_of $net [tree_leaves $net]
  }
  set pin [$iterm getBBox]
  set nearest ""
  foreach leaf [dict get $leaves_of $net] {
    set box [[[$leaf getFirstOutput] getInst] getBBox]
    set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no register leaf of [$net getName] for [[$iterm getInst] getName]"
  }
  $iterm connect [feeding_net $nearest $macro_clock_levels $net]
  set macro [[$iterm getInst] getBBox]
  set clearance [expr {round(($macro_halo + 1.0) * $dbu)}]
  if {[$pin xCenter] - [$macro xMin] < [$macro xMax] - [$pin xCenter]} {
    set x [expr {[$macro xMin] - $clearance}]
  } else {
    set x [expr {[$macro xMax] + $clearance}]
  }
  insert_buffer -buffer_cell [[[[$nearest getFirstOutput] getInst] getMaster] getName] \
    -load_pins [list [sta::find_pin [$iterm getName]]] \
    -location [list [expr {double($x) / $dbu}] [expr {double([$pin yCenter]) / $dbu}]] \
    -buffer_name macro_clock[incr hung] -net_name macro_clock$hung
}
if {$hung > 0} {
  detailed_placement
  puts "Hung $hung macro clock pins on the register trees"
}

# Keep the trees as built
# Later repairs would otherwise size leaf buffers down for area.
set held 0
foreach cell [get_cells *] {
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {1 in [lmap output $outputs {sta::is_clock $output}]} {
    [sta::sta_to_db_inst $cell] setDoNotTouch 1
    incr held
  }
}
puts "Held $held cells of the clock networks"

estimate_parasitics -placement
set report [open $build/cts_clocks.rpt w]
puts $report [join [report_insertion tree] \n]
puts $report [join [report_macro_pins tree] \n]

# Time ports against the trees in every mode
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  read_mode $mode $sdc
}
set_mode $main_mode
estimate_parasitics -placement

# Balance the partitions' clock pins against the top's registers
# The builder takes a partition's insertion from its view at one corner and lands the pin early,
# so the partition's registers lead the top's by up to 90 ps. Each pin gets buffers at its head
# until its registers reach the top's mean arrival at SS, where the skew limit binds. The balance
# stage on the routed layout sets the delay again from extracted wires.
if {[info exists hierarchy_balance_tolerance]} {
  set_mode $main_mode
  foreach clock [dict keys $clock_limits] {
    set targets [dict create SS [register_mean $clock SS] FF [register_mean $clock FF]]
    foreach pin [partition_clock_pins $clock] {
      set before [partition_lead $pin $clock $targets]
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yMax]) / $dbu + $macro_halo + 0.5}]]
      set added [pad_partition_pin $pin $clock [lindex $before 0] $hierarchy_balance_tolerance $hierarchy_pad_cells $location]
      puts [format "Partition pin %s: %d buffers, lead %.1f ps at SS and %.1f ps at FF before, %.1f and %.1f after" \
        [get_full_name $pin] $added {*}$before {*}[partition_lead $pin $clock $targets]]
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# Balance the scan clock's branches
# In shift every domain takes scan_clk, and the data paths between domains are timed too. A
# root mux's registers take it through the mux and their tree, and a partition's registers
# through its pin and the insertion that its view gives. Each branch that takes it earlier than
# the latest gets delay cells at its head, so that hold repair need not pad thousands of paths
# between the domains. The delay cells shrink more than the trees' wires at the fast corner, so
# the branch is brought to lag by no more than the tolerance at the corner where it leads most,
# and lags further at the other. A partition's outputs far outnumber its inputs, so a lag costs
# fewer hold cells than a lead. The mean of a mux's registers follows its output.
if {[info exists scan_balance_tolerance]} {
  set scan_mode ""
  foreach {mode sdc} $modes {
    set_mode $mode
    if {[llength [get_clocks -quiet $scan_clock]] > 0} {
      set scan_mode $mode
    }
  }
  if {$scan_mode eq ""} {
    error "no mode clocks $scan_clock"
  }
  set branches {}
  foreach port [dict keys $clock_roots] mux $root_muxes {
    set_mode $main_mode
    set registers [lmap pin [all_registers -rise_clock $port -edge_triggered -clock_pins] {
      expr {[[sta::sta_to_db_inst [$pin instance]] isBlock] ? [continue] : $pin}
    }]
    set step [expr {max(1, [llength $registers] / 200)}]
    set_mode $scan_mode
    set output [sta::find_pin [[$mux getFirstOutput] getName]]
    set offsets [dict create]
    foreach corner {SS FF} {
      set latencies {}
      for {set i 0} {$i < [llength $registers]} {incr i $step} {
        set latency [clock_latency_at [lindex $registers $i] $scan_clock ${scan_mode}_$corner]
        if {$latency ne ""} {
          lappend latencies $latency
        }
      }
      dict set offsets $corner [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - [clock_latency_at $output $scan_clock ${scan_mode}_$corner]}]
    }
    set split_net [[$split getFirstOutput] getNet]
    set heads [lmap iterm [$mux getITerms] {expr {[$iterm getNet] eq $split_net ? [sta::find_pin [$iterm getName]] : [continue]}}]
    lappend branches [list $port [list $output] $offsets $heads [$mux getBBox]]
  }
  if {$scan_blocks ne ""} {
    set_mode $scan_mode
    estimate_parasitics -placement
    set offsets [dict create]
    foreach corner {SS FF} {
      set views {}
      foreach pin $block_pins {
        set iterm [sta::sta_to_db_pin $pin]
        set paths [view_insertion [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] $corner [get_property $pin slew_max]]
        lappend views [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
      }
      dict set offsets $corner [expr {[tcl::mathop::+ {*}$views] / [llength $views]}]
    }
    set input [lindex [lmap iterm [$scan_blocks getITerms] {expr {[$iterm isInputSignal] ? [sta::find_pin [$iterm getName]] : [continue]}}] 0]
    lappend branches [list partitions $block_pins $offsets [list $input] [$scan_blocks getBBox]]
  }
  set_mode $scan_mode
  repair_clock_nets
  proc branch_latency {branch corner} {
    global scan_clock scan_mode
    lassign $branch name outputs offsets
    set arrivals [lmap pin $outputs {clock_latency_at $pin $scan_clock ${scan_mode}_$corner}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + [dict get $offsets $corner]}]
  }
  proc branch_lead {branch targets} {
    return [lmap corner {SS FF} {expr {[dict get $targets $corner] - [branch_latency $branch $corner]}}]
  }
  set_mode $scan_mode
  estimate_parasitics -placement
  set targets [dict create]
  foreach corner {SS FF} {
    dict set targets $corner [tcl::mathfunc::max {*}[lmap branch $branches {branch_latency $branch $corner}]]
  }
  foreach branch $branches {
    lassign $branch name outputs offsets heads box
    set lead [branch_lead $branch $targets]
    set added 0
    while {[tcl::mathfunc::max {*}$lead] > 0 && $added < 16} {
      set owners [lsort -unique [lmap pin $heads {sta::sta_to_db_inst [$pin instance]}]]
      set held [lmap owner $owners {$owner isDoNotTouch}]
      foreach owner $owners {
        $owner setDoNotTouch 0
      }
      set pad [insert_buffer -buffer_cell [lindex $clock_pad_cells 0] -load_pins $heads \
        -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
        -buffer_name ${scan_clock}_pad -net_name ${scan_clock}_pad]
      foreach owner $owners hold $held {
        $owner setDoNotTouch $hold
      }
      incr added
      foreach cell $clock_pad_cells {
        replace_cell $pad $cell
        estimate_parasitics -placement
        set lead [branch_lead $branch $targets]
        if {[tcl::mathfunc::max {*}$lead] >= -$scan_balance_tolerance} {
          break
        }
      }
      [sta::sta_to_db_inst $pad] setDoNotTouch 1
    }
    puts [format "Scan clock branch %s: %d delay cells, %.1f ps at SS and %.1f ps at FF from the latest" $name $added {*}$lead]
  }
  set_mode $main_mode
  estimate_parasitics -placement
}

# Repair limits and setup
repair_design {*}[expr {[info exists repair_case_ports] && $repair_case_ports ? {-case_ports} : {}}]
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin

# Repair hold in every mode at both corners
# The DFI inputs have no minimum input delay and are timed against the rd_clk pin, so each needs
# about the capture clock's insertion in delay. Delay cells do that with 40% fewer cells than
# buffers, so they are allowed here alone.
unset_dont_use $hold_delay_cells
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_delay_cells

# Legalize
detailed_placement
check_placement -verbose

# Report the trees after repair
estimate_parasitics -placement
puts $report [join [report_insertion repair] \n]
puts $report [join [report_macro_pins repair] \n]
close $report

# Report timing in every scene
set report $build/cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock -digits 1 >> $report
foreach scene [sta::scenes] {
  puts "Setup and hold in [$scene name]:"
  report_checks -path_delay min_max -scenes [$scene name] -format end -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1

# Save
write_db $build/cts.odb
write_def $build/cts.def
