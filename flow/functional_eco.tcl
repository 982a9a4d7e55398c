# Functional ECO

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
set build $::env(FLOW_BUILD)
set start $::env(FLOW_START)

# Read the released layout and the patch
read_db $start/final.odb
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
source $build/eco_patch.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [[$inst getMaster] getName]
}
set released_nets [dict create]
foreach net [$block getNets] {
  dict set released_nets [$net getName] 1
}
global_route -start_incremental

# Find the net of the layout where a cone starts
# An input port's net ends at its port buffer, or at a hold delay cell ahead of it, so a cone
# starts behind that cell.
proc layout_leaf {kind name {pin {}}} {
  global block
  if {$kind eq "port"} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      error "no port $name in the layout"
    }
    set net [$port getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[lindex $loads 0] getMaster] getName]]} {
      return [[[lindex $loads 0] findITerm Y] getNet]
    }
    return $net
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the layout"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco_leaf_[incr ::leaf_nets]"]
    $iterm connect $net
  }
  return $net
}

set leaf_nets 0
set nets [dict create]
foreach leaf $eco_leaves {
  lassign $leaf local kind name pin
  dict set nets $local [layout_leaf $kind $name $pin]
}

proc patch_net {local} {
  global nets block
  if {![dict exists $nets $local]} {
    dict set nets $local [odb::dbNet_create $block $local]
  }
  return [dict get $nets $local]
}

# Note the nets whose pins change, so that they are routed again
set touched [dict create]
proc attach {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

# Add the new registers as scan flops
# Every flop of the layout is a scan flop, so a new register takes the scan twin of the master
# that synthesis gave it, and joins a chain below. Its name escapes the brackets of its bit, as
# the names that the flow read from the netlist do: the DEF and SPEF writers then write it as a
# name of its own, and not as a bit of a bus that the netlist lacks.
set added {}
set new_flops {}
foreach register $eco_new_registers {
  lassign $register name master pins clock
  if {![regexp {^DFF(H|L)QNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> edge size vt]} {
    error "no scan twin for $master of $name"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] [string map {[ \\[ ] \\]} $name]]
  foreach {pin local} $pins {
    attach [$inst findITerm $pin] [patch_net $local]
  }
  lappend added $inst
  lappend new_flops [list $inst $clock]
}

# Add the gates of the cones
foreach gate $eco_gates {
  lassign $gate name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin local} $pins {
    attach [$inst findITerm $pin] [patch_net $local]
  }
  lappend added $inst
}

# Move the changed registers' data pins to their new cones
set orphans {}
foreach register $eco_changed_registers {
  lassign $register name pins
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name in the layout"
  }
  foreach {pin local} $pins {
    set iterm [$inst findITerm $pin]
    lappend orphans [[$iterm getNet] getName]
    attach $iterm [patch_net $local]
  }
}

# Remove the gates that fed only the old cones
# A net that has lost its last load takes its driver with it, and the driver's inputs are looked
# at in turn. Registers, macros and port buffers stay.
set removed {}
while {[llength $orphans] > 0} {
  set net [$block findNet [lindex $orphans 0]]
  set orphans [lrange $orphans 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend orphans [[$iterm getNet] getName]
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "Patch: [llength $eco_new_registers] new registers, [llength $eco_changed_registers] changed registers,\
  [llength $eco_gates] gates added, [llength $removed] cells removed"

# Place each new cell at the mean of what it connects to
# Cells of the layout and ports stand still, and the new cells settle over a few rounds.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set fixed_points [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set net_name [$net getName]
    if {[dict exists $fixed_points $net_name]} {
      continue
    }
    set points {}
    foreach other [$net getITerms] {
      if {[[$other getInst] getPlacementStatus] ne "NONE"} {
        lappend points [pin_point $other]
      }
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    dict set fixed_points $net_name [lrange $points 0 31]
  }
}
set core [$block getCoreArea]
set position [dict create]
foreach inst $added {
  dict set position $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
set added_set [dict create]
foreach inst $added {
  dict set added_set $inst 1
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach point [dict get $fixed_points [$net getName]] {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && [dict exists $added_set $peer]} {
          lassign [dict get $position $peer] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if {$count > 0} {
      dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# Make room in the fill around the new cells
# Fill within eco_fill_window of each new cell is taken out while the new cells are placed,
# repaired and routed, with every cell of the layout locked. At the end each fill cell that no
# new cell covers is put back as it was, and gaps left over get fill of their own name.
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set window_x [expr {round($eco_fill_window * $units)}]
set window_y [expr {round($eco_fill_window * $units / $row_height) * $row_height}]
set bucket [expr {round(5.0 * $units)}]
set fill_grid [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    set box [$inst getBBox]
    dict lappend fill_grid "[expr {[$box yMin] / $row_height}],[expr {[$box xMin] / $bucket}]" \
      [list [$inst getName] [$box xMin] [$box xMax]]
  }
}
set taken_fill [dict create]

proc open_room {points} {
  global block fill_grid taken_fill window_x window_y row_height bucket
  foreach point $points {
    lassign $point x y
    for {set r [expr {int(($y - $window_y) / $row_height)}]} {$r <= int(($y + $window_y) / $row_height)} {incr r} {
      for {set b [expr {int(($x - $window_x) / $bucket) - 1}]} {$b <= int(($x + $window_x) / $bucket)} {incr b} {
        if {![dict exists $fill_grid "$r,$b"]} {
          continue
        }
        foreach entry [dict get $fill_grid "$r,$b"] {
          lassign $entry name low high
          if {[dict exists $taken_fill $name] || $high < $x - $window_x || $low > $x + $window_x} {
            continue
          }
          set fill [$block findInst $name]
          dict set taken_fill $name [list [[$fill getMaster] getName] [$fill getLocation] [$fill getOrient] \
            [$fill getPlacementStatus]]
          odb::dbInst_destroy $fill
        }
      }
    }
  }
}

# Legalize the new cells with every cell of the released layout locked
proc legalize {} {
  global block released
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc new_cells {} {
  global block released
  return [lmap inst [$block getInsts] {expr {[dict exists $released [$inst getName]] ? [continue] : $inst}}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

open_room [dict values $position]
foreach inst $added {
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {round($x / $site_width) * $site_width}] [expr {round($y / $row_height) * $row_height}]
  $inst setPlacementStatus PLACED
}
legalize

# Join the new flops to the scan chains
# Each new flop goes into a chain of its clock's domain just ahead of the nearest flop of that chain, takes
# that flop's scan enable, and hands its output to that flop's scan input. A chain takes new flops
# only up to the mean length of its clock's chains after the change, rounded up, so that the
# chains stay balanced. Flops that pick the same place follow one another from the farthest to
# the nearest.
set chains [dict create]
set chain_clock [dict create]
set chain_of [dict create]
set listing [open $start/scan_chains.txt]
while {[gets $listing line] >= 0} {
  lassign $line chain index clock name
  dict lappend chains $chain $name
  dict set chain_clock $chain $clock
  dict set chain_of $name [list $chain $clock]
}
close $listing

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set peer_set [dict create]
foreach {clock peers} $eco_clock_peers {
  foreach name $peers {
    if {[dict exists $chain_of $name]} {
      dict lappend peer_set $clock $name
    }
  }
}
set length [dict create]
set domain_flops [dict create]
set domain_chains [dict create]
dict for {chain members} $chains {
  dict set length $chain [llength $members]
  dict incr domain_flops [dict get $chain_clock $chain] [llength $members]
  dict incr domain_chains [dict get $chain_clock $chain]
}
set points [dict create]
dict for {name entry} $chain_of {
  dict lappend points [lindex $entry 1] [list $name {*}[center [$block findInst $name]]]
}
set choices {}
foreach flop $new_flops {
  lassign $flop inst clock
  set domain [lindex [dict get $chain_of [lindex [dict get $peer_set $clock] 0]] 1]
  lassign [center $inst] x y
  set ranked [lsort -real -index 1 [lmap point [dict get $points $domain] {
    lassign $point name px py
    list $name [expr {abs($px - $x) + abs($py - $y)}]
  }]]
  dict incr domain_flops $domain
  lappend choices [list $inst $ranked [lindex $ranked 0 1]]
}
set ahead [dict create]
foreach choice [lsort -real -index 2 $choices] {
  lassign $choice inst ranked
  set placed 0
  foreach entry $ranked {
    lassign $entry name flop_distance
    lassign [dict get $chain_of $name] chain domain
    set cap [expr {int(ceil(double([dict get $domain_flops $domain]) / [dict get $domain_chains $domain]))}]
    if {[dict get $length $chain] < $cap} {
      dict incr length $chain
      dict lappend ahead $name [list $inst $flop_distance]
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "no chain has room for [$inst getName]"
  }
}
dict for {name group} $ahead {
  set target [$block findInst $name]
  set order [lmap entry [lsort -real -decreasing -index 1 $group] {lindex $entry 0}]
  set net [[$target findITerm SI] getNet]
  set enable [[$target findITerm SE] getNet]
  foreach inst $order {
    attach [$inst findITerm SI] $net
    attach [$inst findITerm SE] $enable
    set net [[$inst findITerm QN] getNet]
  }
  attach [$target findITerm SI] $net
  lassign [dict get $chain_of $name] chain
  set members [dict get $chains $chain]
  set index [lsearch -exact $members $name]
  dict set chains $chain [linsert $members $index {*}[lmap inst $order {string map {\\ {}} [$inst getName]}]]
}
set listing [open $build/scan_chains.txt w]
dict for {chain members} $chains {
  set index 0
  foreach name $members {
    puts $listing "$chain $index [dict get $chain_clock $chain] $name"
    incr index
  }
}
close $listing

# Clock each new flop from a nearby leaf of its clock's tree
# The leaves are the clock nets of the registers that share the new flop's clock in the new
# netlist. Each leaf takes at most clock_leaf_additions new flops, the nearest first.
set leaf_load [dict create]
foreach flop $new_flops {
  lassign $flop inst clock
  if {![dict exists $leaf_load $clock]} {
    set leaves [dict create]
    foreach {peer_clock peers} $eco_clock_peers {
      if {$peer_clock ne $clock} {
        continue
      }
      foreach name $peers {
        set net [[[$block findInst $name] findITerm CLK] getNet]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            dict set leaves [$net getName] [center [$iterm getInst]]
          }
        }
      }
    }
    dict set leaf_load $clock $leaves
  }
  set here [center $inst]
  set choices {}
  dict for {net point} [dict get $leaf_load $clock] {
    lappend choices [list $net [distance $here $point]]
  }
  set chosen {}
  foreach choice [lsort -real -index 1 $choices] {
    set net [lindex $choice 0]
    if {![info exists leaf_added($net)]} {
      set leaf_added($net) 0
    }
    if {$leaf_added($net) < $eco_clock_leaf_additions} {
      set chosen $net
      break
    }
  }
  if {$chosen eq ""} {
    error "no clock leaf left for [$inst getName]"
  }
  incr leaf_added($chosen)
  attach [$inst findITerm CLK] [$block findNet $chosen]
}
puts "Clock: [llength $new_flops] new flops on [array size leaf_added] leaves"

# Repair slew on nets behind a port held by case analysis
# The new flops' scan enables join the scan enable tree, which shows no slew while scan_en is
# held, so its port is freed for one more repair.
proc repair_design_free_case {} {
  global slew_repair_case
  dict for {port value} $slew_repair_case {
    unset_case_analysis [get_ports $port]
  }
  repair_design
  dict for {port value} $slew_repair_case {
    set_case_analysis $value [get_ports $port]
  }
}

# Repair the new logic on estimated wires
# Every cell and net of the released layout is held, so repair sizes and buffers only the new
# cells and the nets whose pins changed. Hold waits for the routed wires, since the estimates of the
# unchanged nets would show misses that the routed layout does not have.
proc hold_released {flag} {
  global block released released_nets touched
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $released_nets $name] && ![dict exists $touched $name]} {
      $net setDoNotTouch $flag
    }
  }
}
estimate_parasitics -placement
hold_released 1
repair_design
repair_design_free_case
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
hold_released 0
open_room [lmap inst [new_cells] {center $inst}]
legalize

# Route the changed nets
global_connect
global_route -end_incremental
detailed_route -output_drc $build/functional_eco_drc.rpt -droute_end_iter $detail_iterations -verbose 1

# Repair slew, setup and hold on the extracted wires
# The kit has one set of extraction rules, so both corners read the same parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/functional_eco.spef
read_spef $build/functional_eco.spef
puts [format "On extracted wires: setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
global_route -start_incremental
hold_released 1
repair_design_free_case
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_missed_only -skip_pin_swap -hold_margin $eco_patch_hold_margin
set_dont_use $hold_delay_cells
hold_released 0
open_room [lmap inst [new_cells] {center $inst}]
legalize
global_route -end_incremental
detailed_route -output_drc $build/functional_eco_drc.rpt -droute_end_iter $detail_iterations -verbose 1

# Put back the fill that no new cell covers
set added [new_cells]
set new_grid [dict create]
foreach inst $added {
  set box [$inst getBBox]
  dict lappend new_grid [expr {[$box yMin] / $row_height}] $box
}
set covered {}
dict for {name record} $taken_fill {
  lassign $record master location orient status
  lassign $location x y
  set width [[$db findMaster $master] getWidth]
  set clash 0
  set key [expr {$y / $row_height}]
  if {[dict exists $new_grid $key]} {
    foreach box [dict get $new_grid $key] {
      if {$x < [$box xMax] && $x + $width > [$box xMin]} {
        set clash 1
        break
      }
    }
  }
  if {$clash} {
    lappend covered [list $name $master]
    continue
  }
  set fill [odb::dbInst_create $block [$db findMaster $master] $name]
  $fill setOrient $orient
  $fill setLocation $x $y
  $fill setPlacementStatus $status
}
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement -verbose
puts "Fill: [dict size $taken_fill] cells taken out around the new cells, [llength $covered] of them covered"

# Report timing on the extracted wires of the last route
foreach scene [sta::scenes] {
  puts "Setup and hold in [$scene name]:"
  report_checks -path_delay min_max -scenes [$scene name] -format end -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# List what the patch changed for the frozen comparison
set changes [open $build/eco_changes.txt w]
foreach inst $added {
  if {![string match ECO_FILL_* [$inst getName]]} {
    puts $changes "added [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name] && [dict get $released $name] ne [[$inst getMaster] getName]} {
    puts $changes "resized $name [dict get $released $name] [[$inst getMaster] getName]"
  }
}
foreach entry $removed {
  puts $changes "removed [join $entry]"
}
foreach entry $covered {
  puts $changes "fill [join $entry]"
}
close $changes

# Save
write_db $build/eco.odb
write_def $build/eco.def
