# Metal-only change from spare cells
#
# Reads the released top and the spare-mapped cones of the change, takes the nearest free spare of
# each mapped gate and register, wires them in and stitches the used spare flops into the scan
# chains. A new register takes only a spare flop that release 1.2 already hangs on an ungated leaf
# of the core clock, so that every spare flop keeps its clock wiring. Writes the layout with its
# new connections, the wires of every net that must be routed again taken out, the list of nets for
# the routing stage and the new chain list. No cell is added, removed, moved or resized.

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
set build $::env(FLOW_BUILD)
set start $::env(FLOW_START)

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
read_def $start/final.def
source $build/metal_patch.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# Find the clock port at the root of a clock net
proc clock_root {net} {
  for {set level 0} {$level < 40} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set next {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq {}} {
      return {}
    }
    set net $next
  }
  return {}
}

# Tell an ungated leaf of the clock port
# A leaf serves a new register only if no clock gate stands between it and the port: the mapped
# cones hold every enable in their logic.
proc clock_gated {net} {
  for {set level 0} {$level < 40} {incr level} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return 0
    }
    if {[regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
    set next {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq {}} {
      return 0
    }
    set net $next
  }
  return 0
}

proc leaf_ok {net} {
  return [expr {[$net getSigType] eq "CLOCK" && [string match clknet_leaf_* [$net getName]]
    && [clock_root $net] eq $::metal_clock_port && ![clock_gated $net]}]
}

# Count the free M2 tracks over each signal pin of a spare
# The router reaches a cell's pins on the M2 tracks of its row: a spare whose row tracks are mostly
# taken by wires and vias that pass over it, held in place, left spacing faults at its pins. Tie
# nets count too: a tie net that runs over a used spare on to other spares keeps that wire, and a
# buffer under one, with tie nets left out of the count, had its input and output shorted along it.
# A track is taken over a pin where a wire or via crosses the pin's own extent, and a spare is used
# only if every signal pin has metal_pin_free_tracks free tracks over it. Counted over the whole
# cell, a wire that crossed one end of a cell took the track from every pin, and 936 of 2,369
# spares were left out, the scan flops by the AHB registers among them, so that the change's
# registers went to the die's south edge.
set m2_segments [dict create]
set m2_layer [[ord::get_db_tech] findLayer M2]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || ([$via getBottomLayer] ne $m2_layer && [$via getTopLayer] ne $m2_layer)} {
        continue
      }
    } elseif {[$shape getTechLayer] ne $m2_layer} {
      continue
    }
    set row [expr {[$shape yMin] / $metal_row_height}]
    dict lappend m2_segments $row [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
}

proc pin_free_tracks {inst} {
  global m2_segments metal_row_height metal_m2_track_offsets
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $metal_row_height}]
  set segments [expr {[dict exists $m2_segments $row] ? [dict get $m2_segments $row] : {}}]
  set least {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "CLK"} {
      continue
    }
    set pin [$iterm getBBox]
    set free 0
    foreach offset $metal_m2_track_offsets {
      set y [expr {[$box yMin] + $offset}]
      set taken 0
      foreach segment $segments {
        lassign $segment x1 y1 x2 y2
        if {$y1 <= $y && $y <= $y2 && $x1 < [$pin xMax] && $x2 > [$pin xMin]} {
          set taken 1
          break
        }
      }
      if {!$taken} {
        incr free
      }
    }
    if {$least eq {} || $free < $least} {
      set least $free
    }
  }
  return $least
}

# Place the core_clk chain registers, so that only a spare flop that a chain can take serves
set chain_points {}
set listing [open $start/scan_chains.txt]
while {[gets $listing line] >= 0} {
  lassign $line chain index clock name
  if {$clock eq $metal_clock_port} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set box [$inst getBBox]
      lappend chain_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
close $listing

proc near_chain {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach [expr {$::metal_scan_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach point $::chain_points {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# Collect the free spares by master
# A spare gate is free while its output drives nothing, and a spare flop while its QN does.
set free [dict create]
set spare_count 0
set unclocked 0
set crowded 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^${spare_prefix}(\\d+)_" $name -> group]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master in [list $spare_tie_low $spare_tie_high]} {
    continue
  }
  incr spare_count
  set output [$inst findITerm [expr {$master eq "SDFHx1_ASAP7_75t_R" ? "QN" : "Y"}]]
  if {[$output getNet] ne "NULL"} {
    continue
  }
  if {[pin_free_tracks $inst] < $metal_pin_free_tracks} {
    incr crowded
    continue
  }
  if {$master eq "SDFHx1_ASAP7_75t_R"} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![leaf_ok $clock] || ![near_chain $inst]} {
      incr unclocked
      continue
    }
  }
  dict lappend free $master $inst
}
puts "Metal: $spare_count spare cells, [llength [concat {*}[dict values $free]]] free,\
  $unclocked spare flops left out as on no ungated leaf of $metal_clock_port or beyond $metal_scan_reach um of its chains, $crowded spares left out for want of M2 tracks"

# Find the layout net of each leaf
set net_of [dict create]
set anchor_of [dict create]
foreach leaf $metal_leaves {
  lassign $leaf name inst_name pin
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no leaf register $inst_name in the layout"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [net_named $name]
    $iterm connect $net
  }
  dict set net_of $name $net
  dict set anchor_of $name [list [center $inst]]
}

# Anchor each mapped net at the registers that it reaches
# A net's anchor is the set of leaf registers in its fan-in and the changed registers that it
# feeds; a spare is taken nearest to the mean of its nets' anchors.
set changed_at [dict create]
foreach entry $metal_changed_registers {
  lassign $entry name data
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no changed register $name in the layout"
  }
  dict lappend anchor_of $data [center $inst]
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach gate $metal_gates {
    lassign $gate name master pins
    set points {}
    foreach {pin net} $pins {
      if {$pin ne "Y" && [dict exists $anchor_of $net]} {
        lappend points {*}[dict get $anchor_of $net]
      }
    }
    set output [dict get $pins Y]
    if {[dict exists $anchor_of $output]} {
      lappend points {*}[dict get $anchor_of $output]
    }
    dict set anchor_of $output [lsort -unique $points]
  }
  foreach entry $metal_new_registers {
    lassign $entry name data output
    if {[dict exists $anchor_of $data]} {
      dict set anchor_of $output [dict get $anchor_of $data]
    }
  }
}

proc mean {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set n [llength $points]
  list [expr {$sx / $n}] [expr {$sy / $n}]
}

# Take the free spare of a master nearest to a point, from a group with room
# A group gives at most metal_group_use of its cells to the change: the router could not reach all
# pins where a change took most of one group's cells, which stand side by side.
set group_use [dict create]
proc spare_group {inst} {
  regexp "^${::spare_prefix}(\\d+)_" [$inst getName] -> group
  return $group
}

proc give_spare {master inst} {
  global free group_use
  dict lappend free $master $inst
  dict incr group_use [spare_group $inst] -1
}

proc take_spare {master point {room 0}} {
  global free group_use metal_group_use
  if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
    error "no free spare $master left"
  }
  set best {}
  set index 0
  foreach inst [dict get $free $master] {
    set group [spare_group $inst]
    if {[dict exists $group_use $group] && [dict get $group_use $group] >= $metal_group_use + $room} {
      incr index
      continue
    }
    lassign [center $inst] x y
    set d [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$best eq {} || $d < [lindex $best 0]} {
      set best [list $d $index $inst]
    }
    incr index
  }
  if {$best eq {}} {
    error "no group with room has a free spare $master"
  }
  dict set free $master [lreplace [dict get $free $master] [lindex $best 1] [lindex $best 1]]
  dict incr group_use [spare_group [lindex $best 2]]
  return [lindex $best 2]
}

# Rewire a spare's pin onto a net, freeing it from its tie
# A net that loses a pin keeps its wires but the branch that served the pin, which the prune step
# cuts; a net that gains one keeps its wires and takes a branch from a tap.
set rerouted [dict create]
set pruned [dict create]
set stubbed [dict create]
proc rewire {iterm net} {
  global pruned stubbed
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      return
    }
    dict set pruned [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  if {[$net getWire] ne "NULL"} {
    dict lappend stubbed [$net getName] $iterm
  }
}

# Take a spare for each new register and mapped gate
# Each first takes the free spare nearest to its anchor. Then, pass by pass, each gives its spare
# back and takes the free one nearest to the mean of the places that it connects to: the leaf
# registers and cut drivers that its inputs come from, the changed registers that it feeds and
# the spares that its neighbours hold, so that the change gathers along its paths. A register goes
# by its data input and its output, not its scan pins: by its data input alone, the flops of
# LATE_TAG bit 30 stood by their set logic and the read path to rdata_q[30] ran back and forth
# across the core, 114 ps short at SS.
set cells {}
foreach entry $metal_new_registers {
  lassign $entry name data output
  lappend cells [list $name SDFHx1_ASAP7_75t_R [list D $data QN $output] register]
}
foreach gate $metal_gates {
  lassign $gate name master pins
  lappend cells [list $name $master $pins gate]
}
set fixed [dict create]
set reach_points [dict create]
set leaf_weight [dict create]
foreach leaf $metal_leaves {
  set name [lindex $leaf 0]
  dict set fixed $name [dict get $anchor_of $name]
  foreach iterm [[dict get $net_of $name] getITerms] {
    dict lappend reach_points $name [pin_center $iterm]
  }
  set weight $metal_register_weight
  set clock [[$block findInst [lindex $leaf 1]] findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [clock_root [$clock getNet]] ni [list $metal_clock_port {}]} {
    set weight [expr {$weight * $metal_crossing_weight}]
  }
  dict set leaf_weight $name $weight
}
foreach entry $metal_changed_registers {
  lassign $entry name data
  for {set weight 0} {$weight < $metal_register_weight} {incr weight} {
    dict lappend fixed $data [center [$block findInst $name]]
  }
}

# Find the pin of a layout net nearest to a point
# A cell that reads a net of the layout taps its wire where it passes, so the cell is drawn to the
# net's nearest pin rather than to its driver.
proc nearest_point {points point} {
  set best {}
  foreach candidate $points {
    set d [expr {hypot([lindex $candidate 0] - [lindex $point 0], [lindex $candidate 1] - [lindex $point 1])}]
    if {$best eq {} || $d < [lindex $best 0]} {
      set best [list $d $candidate]
    }
  }
  return [lindex $best 1]
}
set net_cells [dict create]
foreach cell $cells {
  foreach {pin net} [lindex $cell 2] {
    dict lappend net_cells $net [lindex $cell 0]
  }
}
set taken [dict create]
set metal_changed_moved {}
foreach cell $cells {
  lassign $cell name master pins kind
  set points {}
  foreach {pin net} $pins {
    if {[dict exists $anchor_of $net]} {
      lappend points {*}[dict get $anchor_of $net]
    }
  }
  dict set taken $name [take_spare $master [mean [lsort -unique $points]]]
}
# Weigh a net of the change that a crossing's register feeds as that register's net
# Such a net carries the crossing's bounded path on to its register, so the cells along it are
# drawn together.
set driver_cell [dict create]
foreach cell $cells {
  foreach {pin net} [lindex $cell 2] {
    if {$pin in {Y QN}} {
      dict set driver_cell $net $cell
    }
  }
}
proc crossing_fed {net seen} {
  global driver_cell leaf_weight metal_register_weight
  if {[dict exists $leaf_weight $net]} {
    return [expr {[dict get $leaf_weight $net] > $metal_register_weight}]
  }
  if {![dict exists $driver_cell $net] || $net in $seen} {
    return 0
  }
  lassign [dict get $driver_cell $net] name master pins kind
  if {$kind eq "register"} {
    return 0
  }
  foreach {pin other} $pins {
    if {$pin ni {Y QN} && [crossing_fed $other [concat $seen $net]]} {
      return 1
    }
  }
  return 0
}
set net_weight [dict create]
foreach net [dict keys $net_cells] {
  dict set net_weight $net [expr {[crossing_fed $net {}] ? $metal_register_weight * $metal_crossing_weight : 1}]
}

for {set pass 0} {$pass < $metal_place_passes} {incr pass} {
  set moved 0
  foreach cell $cells {
    lassign $cell name master pins kind
    set points {}
    set here [center [dict get $taken $name]]
    foreach {pin net} $pins {
      if {$kind eq "register" && $pin ni {D QN}} {
        continue
      }
      if {[dict exists $reach_points $net]} {
        for {set weight 0} {$weight < [dict get $leaf_weight $net]} {incr weight} {
          lappend points [nearest_point [dict get $reach_points $net] $here]
        }
      } elseif {[dict exists $fixed $net]} {
        lappend points {*}[dict get $fixed $net]
      }
      foreach other [dict get $net_cells $net] {
        if {$other ne $name} {
          for {set weight 0} {$weight < [dict get $net_weight $net]} {incr weight} {
            lappend points [center [dict get $taken $other]]
          }
        }
      }
    }
    if {$points eq {}} {
      continue
    }
    set old [dict get $taken $name]
    give_spare $master $old
    set inst [take_spare $master [mean $points]]
    dict set taken $name $inst
    if {$inst ne $old} {
      incr moved
    }
  }
  puts "Metal: placement pass [expr {$pass + 1}] moves $moved cells to other spares"
  if {$moved == 0} {
    break
  }
}

# Refine the places by the wire that they take
# The passes above move each cell towards the mean of what it connects to, which leaves a gate
# halfway between its flop and its inputs where the free spares lie apart: the next-state gate of
# a new register stood 64 um from it and its path crossed the same ground three times. Each cell
# now takes, among the free spares of its master within metal_refine_reach microns, the one that
# makes the half perimeter of its nets least, a net of the layout weighing as in the passes and
# joining at its pin nearest to the spare, until no cell finds a better one.
proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
    - [tcl::mathfunc::min {*}$ys]}
}

proc wire_cost {name pins kind point} {
  global reach_points leaf_weight fixed net_cells net_weight taken metal_register_weight
  set cost 0.0
  foreach {pin net} $pins {
    if {$kind eq "register" && $pin ni {D QN}} {
      continue
    }
    set points [list $point]
    set weight [dict get $net_weight $net]
    if {[dict exists $reach_points $net]} {
      lappend points [nearest_point [dict get $reach_points $net] $point]
      set weight [expr {max($weight, [dict get $leaf_weight $net])}]
    } elseif {[dict exists $fixed $net]} {
      lappend points {*}[lsort -unique [dict get $fixed $net]]
      set weight [expr {max($weight, $metal_register_weight)}]
    }
    foreach other [dict get $net_cells $net] {
      if {$other ne $name} {
        lappend points [center [dict get $taken $other]]
      }
    }
    if {[llength $points] > 1} {
      set cost [expr {$cost + $weight * [span $points]}]
    }
  }
  return $cost
}

for {set pass 0} {$pass < $metal_refine_passes} {incr pass} {
  set moved 0
  foreach cell $cells {
    lassign $cell name master pins kind
    set old [dict get $taken $name]
    set here [center $old]
    set best [list [wire_cost $name $pins $kind $here] $old]
    set old_group [spare_group $old]
    foreach inst [dict get $free $master] {
      lassign [center $inst] x y
      if {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1]) > $metal_refine_reach * $units} {
        continue
      }
      set group [spare_group $inst]
      if {$group ne $old_group && [dict exists $group_use $group] && [dict get $group_use $group] >= $metal_group_use} {
        continue
      }
      set cost [wire_cost $name $pins $kind [list $x $y]]
      if {$cost < [lindex $best 0] - $units / 10.0} {
        set best [list $cost $inst]
      }
    }
    set inst [lindex $best 1]
    if {$inst ne $old} {
      give_spare $master $old
      set index [lsearch -exact [dict get $free $master] $inst]
      dict set free $master [lreplace [dict get $free $master] $index $index]
      dict incr group_use [spare_group $inst]
      dict set taken $name $inst
      incr moved
    }
  }
  puts "Metal: refinement pass [expr {$pass + 1}] moves $moved cells to spares that take less wire"
  if {$moved == 0} {
    break
  }
}

# Drive each long net of the change through spare buffers
# A net whose loads lie more than metal_buffer_reach microns from its driver gets a spare BUFx4
# next to the driver, and one more for each further metal_buffer_reach, along the line to its
# loads; the spare gates are all x1 and cannot drive such a wire within the slew limit. A net of
# the layout whose new loads lie more than metal_tap_reach microns from its nearest pin gets one
# there too, so that the layout's own driver, often an x1 gate, sees one pin more and no wire,
# where a free BUFx4 or BUFx2 stands within metal_tap_reach of that pin.
# Find the nearest free spare buffer to a point, in a group with room: a BUFx4 where one stands
# within metal_buffer_snap microns, else the nearest of either strength
proc nearest_buffer {point {snap {}}} {
  global free group_use metal_group_use metal_buffer_snap units
  if {$snap eq {}} {
    set snap $metal_buffer_snap
  }
  set strong [nearest_buffer_of {BUFx4_ASAP7_75t_R} $point]
  if {$strong ne {} && [lindex $strong 0] <= $snap * $units} {
    return $strong
  }
  return [nearest_buffer_of {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R} $point]
}

proc nearest_buffer_of {masters point} {
  global free group_use metal_group_use metal_buffer_room
  set best {}
  foreach master $masters {
    if {![dict exists $free $master]} {
      continue
    }
    foreach inst [dict get $free $master] {
      set group [spare_group $inst]
      if {[dict exists $group_use $group] && [dict get $group_use $group] >= $metal_group_use + $metal_buffer_room} {
        continue
      }
      lassign [center $inst] x y
      set d [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
      if {$best eq {} || $d < [lindex $best 0]} {
        set best [list $d $master]
      }
    }
  }
  return $best
}

# Find the free buffer nearest to a driver that lies on the line to its loads
# A buffer serves as a net's first if it stands within reach microns of the driver and takes the
# path at most twice metal_buffer_snap out of its way; a BUFx4 goes before a BUFx2.
proc buffer_on_line {driver target reach} {
  global free group_use metal_group_use metal_buffer_room metal_buffer_snap units
  set direct [expr {abs([lindex $target 0] - [lindex $driver 0]) + abs([lindex $target 1] - [lindex $driver 1])}]
  foreach master {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
    if {![dict exists $free $master]} {
      continue
    }
    set best {}
    foreach inst [dict get $free $master] {
      set group [spare_group $inst]
      if {[dict exists $group_use $group] && [dict get $group_use $group] >= $metal_group_use + $metal_buffer_room} {
        continue
      }
      lassign [center $inst] x y
      set near [expr {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1])}]
      set detour [expr {$near + abs([lindex $target 0] - $x) + abs([lindex $target 1] - $y) - $direct}]
      if {$near > $reach || $detour > 2 * $metal_buffer_snap * $units} {
        continue
      }
      if {$best eq {} || $near < [lindex $best 0]} {
        set best [list $near $master [list $x $y]]
      }
    }
    if {$best ne {}} {
      return $best
    }
  }
  return {}
}

proc cell_place {name} {
  global taken fixed
  return [center [dict get $taken $name]]
}
set buffer_count 0
foreach net [lsort [dict keys $net_cells]] {
  set driver {}
  set loads {}
  foreach cell $cells {
    lassign $cell name master pins kind
    foreach {pin other} $pins {
      if {$other ne $net} {
        continue
      }
      if {$pin in {Y QN}} {
        set driver [cell_place $name]
      } else {
        lappend loads [list $name $pin]
      }
    }
  }
  if {$driver eq {} && [dict exists $fixed $net] && [dict exists $anchor_of $net] && [lsearch -exact -index 0 $metal_leaves $net] >= 0} {
    set driver [lindex [dict get $anchor_of $net] 0]
  }
  set points {}
  foreach load $loads {
    lappend points [cell_place [lindex $load 0]]
  }
  foreach entry $metal_changed_registers {
    if {[lindex $entry 1] eq $net} {
      lappend points [center [$block findInst [lindex $entry 0]]]
    }
  }
  if {$driver eq {} || $points eq {}} {
    continue
  }
  set target [mean $points]
  if {[dict exists $reach_points $net]} {
    set driver [nearest_point [dict get $reach_points $net] $target]
  }
  set reach [expr {$metal_buffer_reach * $units}]
  set length [expr {abs([lindex $target 0] - [lindex $driver 0]) + abs([lindex $target 1] - [lindex $driver 1])}]
  if {[dict exists $reach_points $net]} {
    if {$length <= $metal_tap_reach * $units} {
      continue
    }
    set stages [expr {int(ceil($length / $reach))}]
  } else {
    # A spare gate drives at most metal_drive_reach microns of wire, counted as the half
    # perimeter of its net's pins, since every spare gate is x1: with the first buffer only past
    # metal_buffer_reach, x1 gates drove up to 130 um and broke the slew limit by up to 200 ps.
    set xs [list [lindex $driver 0]]
    set ys [list [lindex $driver 1]]
    foreach point $points {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
      - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $metal_drive_reach * $units} {
      continue
    }
    set stages [expr {max(1, int(ceil($length / $reach)) - 1)}]
  }
  set source $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set point [list [expr {[lindex $driver 0] + ([lindex $target 0] - [lindex $driver 0]) * $fraction}] \
      [expr {[lindex $driver 1] + ([lindex $target 1] - [lindex $driver 1]) * $fraction}]]
    if {$stage == 0 && ![dict exists $reach_points $net]} {
      # A gate's net takes its first buffer on the line to its loads, or else right by the gate
      set found [buffer_on_line $driver $target [expr {min($reach, $length / 2.0)}]]
      if {$found eq {}} {
        set found [nearest_buffer $driver]
        if {$found eq {} || [lindex $found 0] > $metal_buffer_snap * $units} {
          break
        }
        set point $driver
      } else {
        set point [lindex $found 2]
      }
    } elseif {$stage == 0} {
      # A tap takes the buffer nearest to it within metal_tap_buffer_reach or three quarters of
      # the way, or else one on the line to its loads within three quarters of the way
      set found [nearest_buffer $point]
      if {$found eq {} || ([lindex $found 0] > $metal_tap_buffer_reach * $units && [lindex $found 0] > $length * 0.75)} {
        set found [buffer_on_line $driver $target [expr {$length * 0.75}]]
        if {$found eq {}} {
          break
        }
        set point [lindex $found 2]
      }
    } else {
      set found [nearest_buffer $point $metal_repeater_snap]
    }
    if {$found eq {}} {
      break
    }
    if {$stage > 0 && [lindex $found 0] > $metal_repeater_snap * $units} {
      continue
    }
    lassign $found distance master
    set buffer "metal_buffer_[incr buffer_count]"
    set output "${buffer}_out"
    dict set taken $buffer [take_spare $master $point $metal_buffer_room]
    lappend cells [list $buffer $master [list A $source Y $output] gate]
    set source $output
  }
  if {$source eq $net} {
    if {[dict exists $reach_points $net]} {
      puts "Metal: net $net, [format %.1f [expr {$length / $units}]] um from its tap to its loads, has no buffer near the tap"
    } else {
      puts "Metal: net $net, [format %.1f [expr {$length / $units}]] um from its driver to its loads, has no buffer near the\
        driver on the line to its loads"
    }
    continue
  }
  set rebuilt {}
  foreach cell $cells {
    lassign $cell name master pins kind
    if {![string match metal_buffer_* $name] || [lindex $pins 1] ne $net} {
      set new_pins {}
      foreach {pin other} $pins {
        if {$other eq $net && $pin ni {Y QN} && [lsearch -exact -index 0 $loads $name] >= 0} {
          set other $source
        }
        lappend new_pins $pin $other
      }
      set pins $new_pins
    }
    lappend rebuilt [list $name $master $pins $kind]
  }
  set cells $rebuilt
  foreach entry $metal_changed_registers {
    if {[lindex $entry 1] eq $net} {
      lappend metal_changed_moved [list [lindex $entry 0] $source]
    }
  }
  puts "Metal: net $net, [format %.1f [expr {$length / $units}]] um from driver to loads, takes\
    [expr {[llength [lsearch -all -glob [lmap cell $cells {lindex $cell 0}] metal_buffer_*]]}] buffers so far"
}

# Wire the spares in
set used {}
foreach cell $cells {
  lassign $cell name master pins kind
  set inst [dict get $taken $name]
  foreach {pin net_name} $pins {
    set net [expr {[dict exists $net_of $net_name] ? [dict get $net_of $net_name] : [net_named $net_name]}]
    dict set net_of $net_name $net
    set iterm [$inst findITerm $pin]
    if {$pin in {Y QN}} {
      $iterm connect $net
    } else {
      rewire $iterm $net
    }
  }
  if {$kind eq "register"} {
    lappend used [list [$inst getName] $master "register $name"]
  } else {
    lappend used [list [$inst getName] $master "gate $name driving [dict get $pins Y]"]
  }
}

# Cut the changed registers' data pins over to their new cones
foreach entry $metal_changed_registers {
  lassign $entry name data
  foreach moved $metal_changed_moved {
    if {[lindex $moved 0] eq $name} {
      set data [lindex $moved 1]
    }
  }
  set iterm [[$block findInst $name] findITerm D]
  set old [$iterm getNet]
  dict set pruned [$old getName] 1
  $iterm disconnect
  $iterm connect [dict get $net_of $data]
}

set taps [dict create]

# Tap only the layers that the settings name
regexp {M(\d+)-M(\d+)} $metal_tap_layer_range -> low high
set metal_tap_layers {}
for {set level $low} {$level <= $high} {incr level} {
  lappend metal_tap_layers M$level
}

# Find the nearest wire of a kept net, or the nearest pin of a net without wires
# Returns the distance and, for a wire, the layer and box of its nearest piece, on which the
# branch ends where the router finds it best.
proc nearest_wire {net x y} {
  set best {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni $::metal_tap_layers
        || max([$shape getDX], [$shape getDY]) < $::metal_tap_length * [[ord::get_db_block] getDbUnitsPerMicron]} {
      continue
    }
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    set dx [expr {max($x1 - $x, 0, $x - $x2)}]
    set dy [expr {max($y1 - $y, 0, $y - $y2)}]
    set d [expr {hypot($dx, $dy)}]
    if {$best eq {} || $d < [lindex $best 0]} {
      set best [list $d [[$shape getTechLayer] getName] [list $x1 $y1 $x2 $y2]]
    }
  }
  return $best
}

proc nearest_pin {net x y skip} {
  set best {}
  foreach other [$net getITerms] {
    if {[string match "${::spare_prefix}*" [[$other getInst] getName]] || $other in $skip} {
      continue
    }
    lassign [pin_center $other] px py
    set d [expr {hypot($px - $x, $py - $y)}]
    if {$best eq {} || $d < [lindex $best 0]} {
      set best [list $d $other]
    }
  }
  return $best
}

# Report the clock leaf of each used flop
# Every spare flop keeps release 1.2's clock wiring: the used ones were taken only from flops that
# already hang on an ungated leaf of metal_clock_port, so no clock wire changes.
set used_flops {}
foreach entry $used {
  if {[lindex $entry 1] eq "SDFHx1_ASAP7_75t_R"} {
    lappend used_flops [lindex $entry 0]
  }
}
set clock_report [open $build/metal_clock.rpt w]
puts $clock_report [format "%-24s %-34s %s" Flop "Release 1.2 leaf, kept" "Register"]
foreach entry $used {
  lassign $entry inst_name master function
  if {$master ne "SDFHx1_ASAP7_75t_R"} {
    continue
  }
  set net [[[$block findInst $inst_name] findITerm CLK] getNet]
  if {$net eq "NULL" || ![leaf_ok $net]} {
    error "used spare flop $inst_name is on no ungated leaf of $metal_clock_port"
  }
  puts $clock_report [format "%-24s %-34s %s" $inst_name [$net getName] [lindex $function 1]]
}
close $clock_report

# Stitch each used flop into a scan chain of its clock
# A used flop goes into a core_clk chain just ahead of a neighbouring chain register whose scan
# input is a net of two pins, its driver and that scan input: the driver then feeds the flop's scan
# input, that net alone is routed again, and the flop's output, which the change routes anyway,
# feeds the register's scan input. The flop takes the register's scan enable net by a branch.
# Where no such register lies within reach, a register whose scan input net has more pins serves,
# and that net is routed again in full.
# A register on the flop's own leaf is preferred, within metal_scan_reach microns, so that shift
# timing between them sees no skew; each chain takes at most one flop, so that the chains stay
# balanced.
set chains [dict create]
set chain_clock [dict create]
set chain_of [dict create]
set listing [open $start/scan_chains.txt]
while {[gets $listing line] >= 0} {
  lassign $line chain index clock name
  dict lappend chains $chain $name
  dict set chain_clock $chain $clock
  dict set chain_of $name $chain
}
close $listing
# Find the highest metal level of a net's wires and vias
# A scan input net is routed again in full on the stage's layers, so one with wiring above them
# would change those layers' masks: the frozen check found a VIA56 gone from one.
regexp {M(\d+)-M(\d+)} $metal_layers -> route_bottom route_top
proc wire_top {net} {
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        continue
      }
      set layer [[$via getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {[regexp {^M(\d+)$} $layer -> level] && $level > $top} {
      set top $level
    }
  }
  return $top
}
set chain_taken [dict create]
set net_taken [dict create]
set scan_report [open $build/metal_scan.rpt w]
puts $scan_report [format "%-24s %-6s %-44s %-34s %8s %s" Flop Chain "Ahead of" "Scan input net, rerouted" "Distance" "Same leaf"]
foreach flop [lsort $used_flops] {
  set inst [$block findInst $flop]
  lassign [center $inst] x y
  set leaf [[$inst findITerm CLK] getNet]
  set best {}
  foreach strict {1 0} {
  if {$best ne {}} {
    break
  }
  dict for {name chain} $chain_of {
    if {[dict get $chain_clock $chain] ne $metal_clock_port || [dict exists $chain_taken $chain]} {
      continue
    }
    set target [$block findInst $name]
    if {$target eq "NULL"} {
      error "no chain register $name in the layout"
    }
    lassign [center $target] tx ty
    set d [expr {(abs($tx - $x) + abs($ty - $y)) / double($units)}]
    if {$d > $metal_scan_reach} {
      continue
    }
    set net [[$target findITerm SI] getNet]
    if {$net eq "NULL" || ($strict && [llength [$net getITerms]] != 2) || [llength [$net getBTerms]] != 0
        || [dict exists $net_taken [$net getName]] || [wire_top $net] > $route_top} {
      continue
    }
    set same [expr {[[$target findITerm CLK] getNet] eq $leaf}]
    set score [expr {$same ? $d : $d + $metal_scan_reach}]
    if {$best eq {} || $score < [lindex $best 0]} {
      set best [list $score $name $chain $net $d $same]
    }
  }
  }
  if {$best eq {}} {
    error "no core_clk chain register lies within $metal_scan_reach um of $flop"
  }
  lassign $best score name chain net d same
  set target [$block findInst $name]
  dict set chain_taken $chain 1
  dict set net_taken [$net getName] 1
  dict set rerouted [$net getName] 1
  set output [[$inst findITerm QN] getNet]
  set enable [[$target findITerm SE] getNet]
  rewire [$inst findITerm SI] $net
  rewire [$inst findITerm SE] $enable
  set si [$target findITerm SI]
  $si disconnect
  $si connect $output
  set members [dict get $chains $chain]
  dict set chains $chain [linsert $members [lsearch -exact $members $name] $flop]
  puts $scan_report [format "%-24s %-6s %-44s %-34s %8.2f %s" $flop $chain $name [$net getName] $d [expr {$same ? "yes" : "no"}]]
}
close $scan_report
set listing [open $build/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  set index 0
  foreach name [dict get $chains $chain] {
    puts $listing "$chain $index [dict get $chain_clock $chain] $name"
    incr index
  }
}
close $listing
puts "Metal: [llength $used_flops] used flops stitched into [dict size $chain_taken] core_clk chains"

# Take out the wires of every net that is routed again
# A net that both loses and gains pins is routed again in full, since its tap could lie on a
# branch that the prune cuts.
foreach name [dict keys $pruned] {
  if {[dict exists $stubbed $name]} {
    dict set rerouted $name 1
  }
}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [wire_top $net] > $route_top} {
    error "net $name, routed again in full, has wiring above M$route_top"
  }
}
foreach name [dict keys $rerouted] {
  if {[dict exists $pruned $name]} {
    dict unset pruned $name
  }
}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[dict exists $stubbed $name]} {
    dict unset stubbed $name
  }
}
foreach net [$block getNets] {
  if {[string match metal_* [$net getName]]} {
    dict set rerouted [$net getName] 1
  }
}

# Tap each kept net that gains pins at its nearest wire
# Every pin that a kept net gains is joined by a branch to a tap on the net's nearest wire, or to
# the net's nearest pin where the net has no wires.
set listing [open $build/metal_nets.txt w]
foreach name [lsort [dict keys $rerouted]] {
  puts $listing "route $name"
}
foreach name [lsort [dict keys $pruned]] {
  puts $listing "prune $name"
}
foreach name [lsort [dict keys $stubbed]] {
  set net [$block findNet $name]
  set added [dict get $stubbed $name]
  set words {}
  foreach iterm $added {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [pin_center $iterm] x y
    set tap {}
    if {[dict exists $taps $name]} {
      foreach entry [dict get $taps $name] {
        if {[lindex $entry 0] eq $pin} {
          set tap [lrange $entry 1 end]
        }
      }
    }
    if {$tap eq {}} {
      set found [nearest_wire $net $x $y]
      if {$found ne {}} {
        set tap [lrange $found 1 end]
      }
    }
    if {$tap ne {}} {
      lassign $tap layer box
      lappend words "pin=$pin" "tap=$layer,[join $box ,]"
    } else {
      set found [nearest_pin $net $x $y $added]
      set other [lindex $found 1]
      lappend words "pin=$pin" "pin=[[$other getInst] getName]/[[$other getMTerm] getName]"
    }
  }
  puts $listing "branch $name [join $words]"
}
close $listing

# List the spares that the change uses
set listing [open $build/metal_used.txt w]
foreach entry $used {
  puts $listing [join $entry "\t"]
}
close $listing
puts "Metal: [llength $used] spares used, [dict size $rerouted] nets to route, [dict size $stubbed] kept nets gain branches,\
  [dict size $pruned] kept nets lose branches"

write_db $build/metal_edit.odb
write_def $build/metal_unpruned.def
