# Spare cells on a released layout
#
# Reads a level's released and filled layout, places groups of spare cells in its fill, ties
# every spare input to a tie cell of its group, routes the new nets and the nets that the
# level's settings name for rerouting under a spacing rule, refills and writes the result as the
# database that the finishing stage reads. No released cell moves or changes size, and no released
# net but the rerouted ones and the clock leaves that take a spare flop changes its pins.

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
set build $::env(FLOW_BUILD)
set start $::env(FLOW_START)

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

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Logic cells
# Every placed standard cell but taps and fill is logic, and the groups must lie within
# spare_distance of each of them.
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical_cells || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  lappend logic [center $inst]
}
puts "Spares: [llength $logic] logic cells"

# Group points
# The core is cut into square tiles of spare_pitch microns, whose half diagonal is spare_distance
# less spare_snap, the room that a group's cells may lie off its point. Each tile that holds logic
# cells gets a group at its centre, or at its logic cell nearest the centre where no fill lies
# within spare_snap of it (a centre over a macro or a partition). Each logic cell then lies within
# spare_distance of its tile's group but where a group had to move; groups are added at the
# farthest uncovered cell until none is left.
set spare_pitch [expr {sqrt(2.0) * ($spare_distance - $spare_snap)}]
set pitch [expr {round($spare_pitch * $units)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set tile_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set tile_x [expr {double([$core dx]) / $columns}]
set tile_y [expr {double([$core dy]) / $tile_rows}]
set tiles [dict create]
foreach point $logic {
  lassign $point x y
  set i [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_x))}]
  set j [expr {min($tile_rows - 1, int(($y - [$core yMin]) / $tile_y))}]
  dict lappend tiles "$i $j" $point
}
puts [format "Spares: tiles of %.2f x %.2f um, %d columns and %d rows, %d with logic" \
  [expr {$tile_x / $units}] [expr {$tile_y / $units}] $columns $tile_rows [dict size $tiles]]

# Fill runs
# Each row's fill cells are merged into runs of free sites; a spare cell takes sites of a run
# and the fill under it gives way.
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    set box [$inst getBBox]
    dict lappend fill_rows [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set runs [dict create]
dict for {r cells} $fill_rows {
  set merged {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell low high
    if {[llength $merged] > 0 && [lindex $merged end 1] == $low} {
      lset merged end 1 $high
    } else {
      lappend merged [list $low $high]
    }
  }
  dict set runs $r $merged
}
set row_orient [dict create]
foreach r [$block getRows] {
  dict set row_orient [expr {([[$r getBBox] yMin] - [$core yMin]) / $row_height}] [$r getOrient]
}

# Find the free place nearest a point for a cell of width w
# Returns {cost row x}, or {} when no run within spare_search rows has room.
proc free_place {x y width} {
  global runs row_height core site_width spare_search units
  set best {}
  set center_row [expr {int(floor(($y - [$core yMin]) / $row_height))}]
  set reach [expr {round($spare_search * $units / $row_height)}]
  for {set r [expr {$center_row - $reach}]} {$r <= $center_row + $reach} {incr r} {
    if {![dict exists $runs $r]} {
      continue
    }
    set dy [expr {abs([$core yMin] + ($r + 0.5) * $row_height - $y)}]
    if {$best ne {} && $dy >= [lindex $best 0]} {
      continue
    }
    foreach run [dict get $runs $r] {
      lassign $run low high
      if {$high - $low < $width} {
        continue
      }
      set want [expr {$x - $width / 2.0}]
      set left [expr {min(max($want, $low), $high - $width)}]
      set left [expr {$low + int(round(($left - $low) / double($site_width))) * $site_width}]
      if {$left + $width > $high} {
        set left [expr {$left - $site_width}]
      }
      set cost [expr {hypot($left + $width / 2.0 - $x, $dy)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $r $left]
      }
    }
  }
  return $best
}

proc take_place {r left width} {
  global runs
  set kept {}
  foreach run [dict get $runs $r] {
    lassign $run low high
    if {$left >= $low && $left + $width <= $high} {
      if {$left > $low} {
        lappend kept [list $low $left]
      }
      if {$high > $left + $width} {
        lappend kept [list [expr {$left + $width}] $high]
      }
    } else {
      lappend kept $run
    }
  }
  dict set runs $r $kept
}

proc fill_near {x y} {
  set place [free_place $x $y [expr {4 * $::site_width}]]
  return [expr {$place ne {} && [lindex $place 0] <= $::spare_snap * $::units}]
}

set points {}
foreach key [lsort -dictionary [dict keys $tiles]] {
  lassign $key i j
  set x [expr {[$core xMin] + ($i + 0.5) * $tile_x}]
  set y [expr {[$core yMin] + ($j + 0.5) * $tile_y}]
  set near_logic 0
  foreach point [dict get $tiles $key] {
    lassign $point px py
    if {hypot($px - $x, $py - $y) <= $spare_snap * $units} {
      set near_logic 1
      break
    }
  }
  if {!$near_logic || ![fill_near $x $y]} {
    set nearest [lindex [lsort -real -index 0 [lmap point [dict get $tiles $key] {
      lassign $point px py
      list [expr {hypot($px - $x, $py - $y)}] $px $py
    }]] 0]
    lassign $nearest -> x y
  }
  lappend points [list $x $y tile]
}

# Members of a group
# The group's mix stands in spare_group; its tie cells are added, enough for spare_tie_fanout
# inputs each.
set members {}
set inputs 0
foreach {master count} $spare_group {
  set object [$db findMaster $master]
  if {$object eq "NULL"} {
    error "no master $master"
  }
  set pins 0
  foreach mterm [$object getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {CLOCK POWER GROUND} && [$mterm getName] ne "CLK"} {
      incr pins
    }
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend members $master
    incr inputs $pins
  }
}
set ties [expr {int(ceil(double($inputs) / $spare_tie_fanout))}]
for {set k 0} {$k < $ties} {incr k} {
  lappend members $spare_tie_low
}
if {$spare_tie_high ne ""} {
  lappend members $spare_tie_high
}
set group_area 0.0
foreach master $members {
  set object [$db findMaster $master]
  set group_area [expr {$group_area + [$object getWidth] * [$object getHeight] / double($units * $units)}]
}
puts [format "Spares: a group holds %d cells (%d tie cells), %d inputs, %.3f um2" [llength $members] $ties $inputs $group_area]

# Place a group
# Cells go widest first, each to the free place nearest the group's point, in the orientation of
# its row.
set added {}
set group_cells [dict create]
proc place_group {index x y} {
  global block db members added group_cells row_height core row_orient spare_prefix
  set order [lsort -decreasing -integer -index 1 [lmap master $members {list $master [[$::db findMaster $master] getWidth]}]]
  set counts [dict create]
  foreach entry $order {
    lassign $entry master width
    set place [free_place $x $y $width]
    if {$place eq {}} {
      error "no room for $master of group $index near [expr {$x / $::units}] [expr {$y / $::units}]"
    }
    lassign $place cost r left
    take_place $r $left $width
    regexp {^([A-Za-z0-9]+)_ASAP7} $master -> type
    set type [string tolower $type]
    dict incr counts $type
    set name [format "%s%03d_%s_%d" $spare_prefix $index $type [dict get $counts $type]]
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient [dict get $row_orient $r]
    $inst setLocation $left [expr {[$core yMin] + $r * $row_height}]
    $inst setPlacementStatus PLACED
    lappend added $inst
    dict lappend group_cells $index $inst
  }
}

set index 0
foreach point $points {
  lassign $point x y
  place_group [incr index] $x $y
}

# Cover the rest
proc group_center {cells} {
  set sx 0.0
  set sy 0.0
  foreach inst $cells {
    lassign [center $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $cells]}] [expr {$sy / [llength $cells]}]]
}
set limit [expr {$spare_distance * $units}]
set added_groups 0
while 1 {
  set centers [lmap cells [dict values $group_cells] {group_center $cells}]
  set worst {}
  foreach point $logic {
    lassign $point x y
    set near 1e30
    foreach c $centers {
      lassign $c cx cy
      set near [expr {min($near, hypot($cx - $x, $cy - $y))}]
    }
    if {$worst eq {} || $near > [lindex $worst 0]} {
      set worst [list $near $x $y]
    }
  }
  puts [format "Spares: %d groups, farthest logic cell %.2f um from a group" [dict size $group_cells] \
    [expr {[lindex $worst 0] / $units}]]
  if {[lindex $worst 0] <= $limit} {
    break
  }
  lassign $worst -> x y
  place_group [incr index] $x $y
  incr added_groups
}
puts "Spares: [dict size $group_cells] groups, [llength $points] on tiles and $added_groups added to cover the rest"

# Take out the fill under the new cells
set fill_taken {}
set new_rows [dict create]
foreach inst $added {
  set box [$inst getBBox]
  dict lappend new_rows [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax]]
}
dict for {r cells} $fill_rows {
  if {![dict exists $new_rows $r]} {
    continue
  }
  foreach cell $cells {
    lassign $cell low high name
    foreach box [dict get $new_rows $r] {
      lassign $box blow bhigh
      if {$low < $bhigh && $high > $blow} {
        set fill [$block findInst $name]
        lappend fill_taken [list $name [[$fill getMaster] getName]]
        odb::dbInst_destroy $fill
        break
      }
    }
  }
}
puts "Spares: [llength $fill_taken] fill cells gave way"

# Tie the inputs
# Each input takes the nearest tie cell of its group that has room left. A spare flop's clock pin
# joins the clock net of the nearest register of the layout whose net has taken fewer than
# spare_leaf_flops spare flops, so that the timer sees it clocked, and its scan input and enable
# are tied low like its data input: it stays off the scan chains. The bound keeps one leaf from
# gathering the flops of groups far along an edge whose only registers sit on that leaf, whose
# clock slew the added branches would break.
set registers {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      lappend registers [list $inst $net {*}[center $inst]]
    }
  }
}
set clock_nets [dict create]
set clock_flops [dict create]
set tie_nets {}
dict for {index cells} $group_cells {
  set tie_list {}
  foreach inst $cells {
    if {[[$inst getMaster] getName] eq $spare_tie_low} {
      set net [odb::dbNet_create $block "[$inst getName]_net"]
      [$inst findITerm L] connect $net
      lappend tie_list [list $inst $net 0]
      lappend tie_nets $net
    }
  }
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getName] in [list $spare_tie_low $spare_tie_high]} {
      continue
    }
    lassign [center $inst] x y
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        set best {}
        foreach entry $registers {
          lassign $entry reg net rx ry
          set name [$net getName]
          if {[dict exists $clock_flops $name] && [dict get $clock_flops $name] >= $::spare_leaf_flops} {
            continue
          }
          set d [expr {hypot($rx - $x, $ry - $y)}]
          if {$best eq {} || $d < [lindex $best 0]} {
            set best [list $d $net]
          }
        }
        if {$best eq {}} {
          error "no clock net has room left for [$inst getName]/CLK"
        }
        set net [lindex $best 1]
        $iterm connect $net
        dict set clock_nets [$net getName] $net
        dict incr clock_flops [$net getName]
        continue
      }
      set best {}
      set position 0
      foreach tie $tie_list {
        lassign $tie tie_inst net used
        if {$used < $::spare_tie_fanout} {
          lassign [center $tie_inst] tx ty
          set d [expr {hypot($tx - $x, $ty - $y)}]
          if {$best eq {} || $d < [lindex $best 0]} {
            set best [list $d $position]
          }
        }
        incr position
      }
      if {$best eq {}} {
        error "group $index has no tie room left for [$inst getName]/[$mterm getName]"
      }
      set position [lindex $best 1]
      $iterm connect [lindex $tie_list $position 1]
      lset tie_list $position 2 [expr {[lindex $tie_list $position 2] + 1}]
    }
  }
}
puts "Spares: [llength $tie_nets] tie nets, [dict size $clock_nets] clock nets take spare flops"

# Route the new nets and the nets named for rerouting under the spacing rule
# The rule widens every spacing of a net that this stage routes, so that none of its wires runs
# on the tracks beside another wire, a clock trunk's among them. The named nets are rerouted from
# scratch under the same rule: each loses its wires and is marked changed by reconnecting a pin.
create_ndr -name $spare_route_rule -spacing $spare_route_spacing
set rerouted {}
foreach name $spare_reroute_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name to reroute"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  assign_ndr -ndr $spare_route_rule -net $name
  lappend rerouted $name
}
foreach net $tie_nets {
  assign_ndr -ndr $spare_route_rule -net [$net getName]
}
foreach net [dict values $clock_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $build/spare_drc.rpt -droute_end_iter $detail_iterations -verbose 1

# Fill the gaps that the new cells left
filler_placement -prefix SPARE_FILL_ $fill_cells
global_connect
check_placement -verbose

# Report timing on the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/spare.spef
read_spef $build/spare.spef
foreach scene [sta::scenes] {
  puts "Setup and hold in [$scene name]:"
  report_checks -path_delay min_max -scenes [$scene name] -format end -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose

# List what the stage changed for the frozen comparison
set changes [open $build/spare_changes.txt w]
foreach inst $added {
  puts $changes "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $fill_taken {
  puts $changes "fill [join $entry]"
}
foreach name $rerouted {
  puts $changes "rerouted $name"
}
foreach name [dict keys $clock_nets] {
  puts $changes "clock $name"
}
close $changes

write_db $build/eco.odb
write_def $build/eco.def
