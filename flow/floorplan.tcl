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
foreach lib $slow_libraries {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty $nldm_dir/$macro.lib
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
  if {[regexp {^DFF(H|L)QNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge size vt]} {
    set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    incr swapped
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set tap_master_cell [$db findMaster $tap_master]
set tap_area [expr {double([$tap_master_cell getWidth]) * [$tap_master_cell getHeight] / $dbu / $dbu}]
puts [format "Cell area %.1f um2 after the swap of %d flops" $cell_area $swapped]

# Size the die
# The die is die_aspect times as wide as it is high, with core_margin on every side. The row count
# is the least at which cells and taps fill no more than core_utilization of the core. Each row
# gets two end caps and a tap every two tap distances, staggered row by row.
set rows 1
while {1} {
  set die_height [expr {$rows * $row_height + 2 * $core_margin}]
  set die_width [expr {$die_aspect * $die_height}]
  set core_width [expr {$die_width - 2 * $core_margin}]
  set sites [expr {int(floor($core_width / $site_width + 1e-6))}]
  set core_width [expr {$sites * $site_width}]
  set core_height [expr {$rows * $row_height}]
  set taps_per_row [expr {2 + $core_width / (2.0 * $tap_distance)}]
  set utilization [expr {($cell_area + $rows * $taps_per_row * $tap_area) / ($core_width * $core_height)}]
  if {$utilization <= $core_utilization} {
    break
  }
  incr rows
}
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um, %d rows of %d sites, planned utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $rows $sites [expr {100.0 * $utilization}]]

# Make rows and tracks
initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $core_margin
source $tracks_script

# Place taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Find pin tracks clear of the straps
# Pins on the north and south edges take the vertical pin layer and skip the tracks under the
# M5 straps that the power grid puts at its own pitch, so no pin shorts to a strap.
set die [$block getDieArea]
set core [$block getCoreArea]
set pin_layer [[$db getTech] findLayer $pin_layer_north_south]
set pin_grid [$block findTrackGrid $pin_layer]
set strap_left [expr {double([$core xMin]) / $dbu + [dict get $strap_m5 -offset] - [dict get $strap_m5 -width] / 2}]
set strap_span [expr {2 * [dict get $strap_m5 -width] + [dict get $strap_m5 -spacing]}]
set strap_pitch [dict get $strap_m5 -pitch]
set strap_clearance [expr {2.0 * [$pin_layer getWidth] / $dbu}]
set pin_tracks {}
foreach x_dbu [$pin_grid getGridX] {
  set x [expr {double($x_dbu) / $dbu}]
  if {$x < [$core xMin] / double($dbu) || $x > [$core xMax] / double($dbu)} {
    continue
  }
  set phase [expr {fmod($x - $strap_left + 100 * $strap_pitch, $strap_pitch)}]
  if {$phase < $strap_span + $strap_clearance || $phase > $strap_pitch - $strap_clearance} {
    continue
  }
  lappend pin_tracks $x
}

# Order ports by name and bit
proc port_order {block patterns} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend ports $name
        break
      }
    }
  }
  return [lsort -command compare_ports $ports]
}
proc compare_ports {a b} {
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $b -> base_b bit_b
  set order [string compare $base_a $base_b]
  if {$order != 0 || $bit_a eq "" || $bit_b eq ""} {
    return $order
  }
  return [expr {$bit_a - $bit_b}]
}

# Spread a sequence of ports evenly over the free tracks of one edge
proc place_edge {ports tracks layer y size} {
  set count [llength $ports]
  set free [llength $tracks]
  if {$free < 2 * $count} {
    error "$count pins need [expr {2 * $count}] free tracks, the edge has $free"
  }
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {int(($i + 0.5) * $free / $count)}]
    place_pin -pin_name [lindex $ports $i] -layer $layer \
      -location [list [lindex $tracks $index] $y] -pin_size $size
  }
}

# Sort ports to the edges
set south_set [port_order $block $south_ports]
set north_set {}
foreach name [port_order $block *] {
  if {$name ni $south_set} {
    lappend north_set $name
  }
}

# Lay out the south edge
# Each DFI phase goes with its valid bit ahead of its data, and the read clock and reset sit
# in the middle of the edge.
set south_sequence {}
set phases [llength [port_order $block dfi_rddata_valid*]]
set data_bits [expr {[llength [port_order $block dfi_rddata*]] - $phases}]
set phase_bits [expr {$data_bits / $phases}]
for {set phase 0} {$phase < $phases} {incr phase} {
  lappend south_sequence "dfi_rddata_valid\[$phase\]"
  for {set bit [expr {$phase * $phase_bits}]} {$bit < ($phase + 1) * $phase_bits} {incr bit} {
    lappend south_sequence "dfi_rddata\[$bit\]"
  }
}
set middle [expr {[llength $south_sequence] / 2}]
set south_sequence [linsert $south_sequence $middle rd_rst_n rd_clk]
if {[lsort $south_sequence] ne [lsort $south_set]} {
  error "south edge sequence does not cover the south ports"
}

# Lay out the north edge
# Control ports go west, the line data follows in bit order with the core clock in the middle
# of the edge, and scan and test ports go east toward the top's scan fan-out.
set east_group [port_order $block {scan_* test_mode}]
set data_group [port_order $block {line_data*}]
set west_group {}
foreach name $north_set {
  if {$name ni $east_group && $name ni $data_group && $name ne "core_clk"} {
    lappend west_group $name
  }
}
set north_sequence [concat $west_group $data_group $east_group]
set middle [expr {[llength $north_sequence] / 2}]
set north_sequence [linsert $north_sequence $middle core_clk]
if {[lsort $north_sequence] ne [lsort $north_set]} {
  error "north edge sequence does not cover the north ports"
}

# Place the pins
set pin_width [expr {double([$pin_layer getWidth]) / $dbu}]
set pin_size [list $pin_width $pin_length]
place_edge $south_sequence $pin_tracks $pin_layer_north_south \
  [expr {double([$die yMin]) / $dbu + $pin_length / 2}] $pin_size
place_edge $north_sequence $pin_tracks $pin_layer_north_south \
  [expr {double([$die yMax]) / $dbu - $pin_length / 2}] $pin_size
puts "Placed [llength $south_sequence] pins on the south edge and [llength $north_sequence] on the north edge"

# Report utilization with taps
set taps 0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tap_master} {
    incr taps
  }
  set total_area [expr {$total_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Taps and end caps: %d, utilization with taps before the swap %.1f%%, after it %.1f%%" \
  $taps [expr {100.0 * $total_area / ($core_width * $core_height)}] \
  [expr {100.0 * ($cell_area + $taps * $tap_area) / ($core_width * $core_height)}]]

# Save
write_db $build/floorplan.odb
write_def $build/floorplan.def
