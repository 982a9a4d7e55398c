# Floorplan

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
set build $::env(FLOW_BUILD)

# Read kit and netlist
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
read_verilog $build/synth.v
link_design $design_top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# Measure cell area as it will stand after the scan swap
# Each DFFHQN and DFFLQN is counted at the area of its scan twin, so the core reaches the
# target utilization with the netlist that placement receives.
set cell_area 0.0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFF(H|L)QNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge size vt]} {
    set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    incr swapped
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set tap_master_cell [$db findMaster $tap_master]
set tap_area [expr {double([$tap_master_cell getWidth]) * [$tap_master_cell getHeight] / $dbu / $dbu}]
puts [format "Cell area %.1f um2 after the swap of %d flops" $cell_area $swapped]

# Size the die and make rows
# A level with macro columns takes its die from them. Otherwise the die has the frozen outline,
# with core_margin on every side, and as many rows and sites as fit in the core.
if {[info exists columns]} {
  source flow/macros.tcl
} else {
  lassign $die_size die_width die_height
  set rows [expr {int(floor(($die_height - 2 * $core_margin) / $row_height + 1e-6))}]
  set sites [expr {int(floor(($die_width - 2 * $core_margin) / $site_width + 1e-6))}]
  set core_width [expr {$sites * $site_width}]
  set core_height [expr {$rows * $row_height}]
  set taps_per_row [expr {2 + $core_width / (2.0 * $tap_distance)}]
  set utilization [expr {($cell_area + $rows * $taps_per_row * $tap_area) / ($core_width * $core_height)}]
  puts [format "Die %.3f x %.3f um, core %.3f x %.3f um, %d rows of %d sites, planned utilization %.1f%%" \
    $die_width $die_height $core_width $core_height $rows $sites [expr {100.0 * $utilization}]]

  initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $core_margin
  source $tracks_script
  set pin_spans [dict create]
}

# Place taps and end caps
# Rows are cut around the macros and their halos. The end caps are tap cells too, so every piece
# of a cut row, however short, has a tap at each end.
if {[info exists macro_halo]} {
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
} else {
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
}

# Find an edge's pin tracks clear of the straps
# Pins skip the tracks under the straps that the power grid lays on their layer at its own
# pitch, so no pin shorts to a strap.
set die [$block getDieArea]
set core [$block getCoreArea]
proc edge_tracks {edge layer_name} {
  global db block core dbu straps
  set layer [[$db getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge in {north south}} {
    set positions [$grid getGridX]
    set low [$core xMin]
    set high [$core xMax]
  } else {
    set positions [$grid getGridY]
    set low [$core yMin]
    set high [$core yMax]
  }
  set clearance [expr {2.0 * [$layer getWidth] / $dbu}]
  set tracks {}
  foreach position $positions {
    if {$position < $low || $position > $high} {
      continue
    }
    set at [expr {double($position) / $dbu}]
    if {[dict exists $straps $layer_name]} {
      set strap [dict get $straps $layer_name]
      set first [expr {double($low) / $dbu + [dict get $strap -offset] - [dict get $strap -width] / 2}]
      set span [expr {2 * [dict get $strap -width] + [dict get $strap -spacing]}]
      set pitch [dict get $strap -pitch]
      set phase [expr {fmod($at - $first + 100 * $pitch, $pitch)}]
      if {$phase < $span + $clearance || $phase > $pitch - $clearance} {
        continue
      }
    }
    lappend tracks $at
  }
  return $tracks
}

# Expand an edge's plan into ports
# Each item is a port, a bus range such as name[79:0] or name[0:79], or a glob over ports. A
# range gives its bits in the order written, and a glob in rising bit order.
proc bit_of {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> bit]} {
    return $bit
  }
  return -1
}
proc expand_plan {items ports_left} {
  upvar $ports_left left
  set sequence {}
  foreach item $items {
    if {$item in $left} {
      set names [list $item]
    } elseif {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $item -> base from to]} {
      set step [expr {$from <= $to ? 1 : -1}]
      set names {}
      for {set bit $from} {$bit != $to + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
      }
    } else {
      set names [lsort -command {apply {{a b} {
        set order [string compare [regsub {\[[0-9]+\]$} $a {}] [regsub {\[[0-9]+\]$} $b {}]]
        expr {$order != 0 ? $order : [bit_of $a] - [bit_of $b]}
      }}} [lsearch -all -inline -glob $left $item]]
    }
    foreach name $names {
      set index [lsearch -exact $left $name]
      if {$index < 0} {
        error "pin plan item $item names $name, which is no unplaced port"
      }
      set left [lreplace $left $index $index]
      lappend sequence $name
    }
  }
  return $sequence
}

# Spread a sequence of ports evenly over the free tracks of one edge
# With several layers the ports take them in turn, and each layer's share is spread over the
# span, a range {low high} in microns along the edge, or the whole edge.
proc place_edge {edge ports layer_names span} {
  global db die dbu pin_length
  set shares [llength $layer_names]
  foreach layer_name $layer_names {
    set tracks [edge_tracks $edge $layer_name]
    if {[llength $span] == 2} {
      lassign $span low high
      set tracks [lmap at $tracks {expr {$at >= $low && $at <= $high ? $at : [continue]}}]
    }
    set share [lmap port $ports {expr {[incr turn] % $shares == [lsearch $layer_names $layer_name] ? $port : [continue]}}]
    unset turn
    set count [llength $share]
    set free [llength $tracks]
    if {$free < 2 * $count} {
      error "$count pins need [expr {2 * $count}] free tracks on the $edge edge on $layer_name, which has $free"
    }
    set width [expr {double([[[$db getTech] findLayer $layer_name] getWidth]) / $dbu}]
    switch $edge {
      south {set across [expr {double([$die yMin]) / $dbu + $pin_length / 2}]}
      north {set across [expr {double([$die yMax]) / $dbu - $pin_length / 2}]}
      west {set across [expr {double([$die xMin]) / $dbu + $pin_length / 2}]}
      east {set across [expr {double([$die xMax]) / $dbu - $pin_length / 2}]}
    }
    for {set i 0} {$i < $count} {incr i} {
      set along [lindex $tracks [expr {int(($i + 0.5) * $free / $count)}]]
      if {$edge in {north south}} {
        place_pin -pin_name [lindex $share $i] -layer $layer_name -location [list $along $across] \
          -pin_size [list $width $pin_length]
      } else {
        place_pin -pin_name [lindex $share $i] -layer $layer_name -location [list $across $along] \
          -pin_size [list $pin_length $width]
      }
    }
    puts "Placed $count pins on the $edge edge on $layer_name"
  }
}

# Place ports on the die edge under the macro pins that they feed
# Each port takes the shape of the macro pin on its net that lies on the macro's side facing the
# same edge, moved onto the die edge. A port whose track lies too near a strap of the core grid
# moves to the nearest free track clear of it, because the strap leaves its via no room.
proc place_under {edge ports} {
  global block die dbu
  set shapes {}
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    set shape ""
    foreach iterm [$net getITerms] {
      if {![[$iterm getInst] isBlock]} {
        continue
      }
      set rect [$iterm getBBox]
      set outline [[$iterm getInst] getBBox]
      if {$edge eq "south" && [$rect yMin] == [$outline yMin]} {
        set offset [expr {[$die yMin] - [$rect yMin]}]
      } elseif {$edge eq "north" && [$rect yMax] == [$outline yMax]} {
        set offset [expr {[$die yMax] - [$rect yMax]}]
      } else {
        continue
      }
      set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
      set shape [list [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $dbu}] $port [[$box getTechLayer] getName] $rect $offset]
    }
    if {$shape eq ""} {
      error "port $port has no macro pin facing the $edge edge"
    }
    lappend shapes $shape
  }
  set clear [dict create]
  set used [dict create]
  set moved 0
  foreach shape [lsort -real -index 0 $shapes] {
    lassign $shape along port layer_name rect offset
    if {![dict exists $clear $layer_name]} {
      dict set clear $layer_name [edge_tracks $edge $layer_name]
    }
    set best ""
    foreach track [dict get $clear $layer_name] {
      if {![dict exists $used $layer_name,$track] && ($best eq "" || abs($track - $along) < abs($best - $along))} {
        set best $track
      }
    }
    if {$best eq ""} {
      error "no free track on $layer_name for $port"
    }
    if {abs($best - $along) > 1e-4} {
      incr moved
    }
    dict set used $layer_name,$best 1
    place_pin -pin_name $port -layer $layer_name \
      -location [list $best [expr {(([$rect yMin] + [$rect yMax]) / 2.0 + $offset) / $dbu}]] \
      -pin_size [list [expr {double([$rect dx]) / $dbu}] [expr {double([$rect dy]) / $dbu}]]
  }
  puts "Placed [llength $ports] pins on the $edge edge under their macro pins, $moved of them moved clear of the straps"
}

# Place the pins by the level's plan
# An edge may name a span of the floorplan (north column2) or ask for the pins under the
# macros (south under).
set ports_left {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports_left [$bterm getName]
  }
}
foreach {side layer_names items} $pin_plan {
  lassign $side edge span_name
  set ports [expand_plan $items ports_left]
  if {$span_name eq "under"} {
    place_under $edge $ports
  } elseif {$span_name ne ""} {
    place_edge $edge $ports $layer_names [dict get $pin_spans $span_name]
  } else {
    place_edge $edge $ports $layer_names {}
  }
}
if {[llength $ports_left] > 0} {
  error "ports without a place in the pin plan: [lrange $ports_left 0 9]"
}

# Report utilization of the rows with taps
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [$row getSiteCount] * $site_width * $row_height}]
}
set taps 0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getName] eq $tap_master} {
    incr taps
  }
  set total_area [expr {$total_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Taps and end caps: %d, utilization with taps before the swap %.1f%%, after it %.1f%%" \
  $taps [expr {100.0 * $total_area / $row_area}] [expr {100.0 * ($cell_area + $taps * $tap_area) / $row_area}]]

# Save
write_db $build/floorplan.odb
write_def $build/floorplan.def
