# Macro columns

# Round a length to a grid
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Convert database units to microns
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Sort the macros into columns
# A macro's column is the first index in its instance name (u_subch2, u_line_store2.u_tag.u_macro),
# and a line SRAM's place in its column is its bank (g_bank[3]).
set partition_masters [lmap abstract $::env(FLOW_ABSTRACTS) {file tail $abstract}]
set partitions [dict create]
set tag_srams [dict create]
set line_srams [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {[0-9]+} $name column] || $column >= $columns} {
    error "macro $name belongs to no column"
  }
  if {[$master getName] in $partition_masters} {
    dict lappend partitions $column $inst
  } elseif {[$master getName] eq $tag_sram} {
    dict lappend tag_srams $column $inst
  } elseif {[$master getName] eq $line_sram && [regexp {g_bank\\?\[([0-9]+)} $name -> bank]} {
    dict set line_srams $column $bank $inst
  } else {
    error "macro $name ([$master getName]) has no place in the columns"
  }
}
for {set column 0} {$column < $columns} {incr column} {
  if {![dict exists $partitions $column] || [llength [dict get $partitions $column]] != 1} {
    error "column $column needs one partition"
  }
  if {![dict exists $tag_srams $column] || [llength [dict get $tag_srams $column]] != 1} {
    error "column $column needs one tag SRAM"
  }
  if {![dict exists $line_srams $column] || [dict size [dict get $line_srams $column]] != [llength $line_orients]} {
    error "column $column needs [llength $line_orients] line SRAMs"
  }
}
puts "Found $columns columns of one partition, [llength $line_orients] line SRAMs and one tag SRAM"

# Read macro sizes and pin sides
# A trial orientation of one instance shows which edge its pins face, from the box of its
# clock pin.
proc macro_size {inst orient} {
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  return [list [microns [$box dx]] [microns [$box dy]]]
}
proc pin_side {inst orient} {
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  set pin [[$inst findITerm clk] getBBox]
  if {[$pin xMax] == [$box xMax]} {
    return east
  } elseif {[$pin xMin] == [$box xMin]} {
    return west
  } elseif {[$pin yMax] == [$box yMax]} {
    return north
  }
  return south
}
set first_partition [lindex [dict get $partitions 0] 0]
set first_line [dict get $line_srams 0 0]
set first_tag [lindex [dict get $tag_srams 0] 0]
lassign [macro_size $first_partition R0] partition_width partition_height
lassign [macro_size $first_line R0] line_width line_height
lassign [macro_size $first_tag $tag_orient] tag_width tag_height
if {[pin_side $first_tag $tag_orient] ni {east west}} {
  error "the tag SRAM in $tag_orient does not face its pins into the control band"
}

# Lay out one column of line SRAMs
# A channel follows every SRAM that faces its pins east and comes before every SRAM that faces
# them west, unless one was just left, so that each channel has pins on at least one side.
# Offsets are from the column's west edge, on the site grid. Two SRAMs back to back stand at
# least the pin layer's spacing apart, since their metal reaches their edges.
set pin_layer [[lindex [[lindex [[[$first_line findITerm clk] getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
set back_spacing [expr {double([$pin_layer getSpacing]) / $dbu}]
set offsets {}
set sides {}
set x 0.0
set channel_open 0
foreach orient $line_orients {
  set side [pin_side $first_line $orient]
  if {$side ni {east west}} {
    error "line SRAM orientation $orient faces its pins $side"
  }
  if {$side eq "west" && !$channel_open} {
    set x [snap_up [expr {$x + $sram_channel}] $site_width]
  }
  lappend offsets $x
  lappend sides $side
  set x [snap_up [expr {$x + $line_width + ($side eq "west" ? $back_spacing : 0)}] $site_width]
  set channel_open 0
  if {$side eq "east"} {
    set x [snap_up [expr {$x + $sram_channel}] $site_width]
    set channel_open 1
  }
}
set column_pitch $x

# Centre the tag SRAM under the back-to-back pair nearest the column's middle
set tag_offset ""
for {set bank 1} {$bank < [llength $offsets]} {incr bank} {
  set joint [lindex $offsets $bank]
  if {$joint - ([lindex $offsets $bank-1] + $line_width) > $sram_channel / 2} {
    continue
  }
  if {$tag_offset eq "" || abs($joint - $column_pitch / 2) < abs($tag_offset - $column_pitch / 2)} {
    set tag_offset $joint
  }
}
if {$tag_offset eq ""} {
  error "the column has no back-to-back pair of line SRAMs"
}
set tag_offset [snap_down [expr {$tag_offset - $tag_width / 2}] $site_width]

# Measure the logic of each band after the scan swap
set band_area [dict create]
foreach {band patterns} $band_cells {
  dict set band_area $band 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFF(H|L)QNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge size vt]} {
    set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  }
  set name [$inst getName]
  foreach {band patterns} $band_cells {
    set found 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found 1
        break
      }
    }
    if {$found} {
      dict set band_area $band [expr {[dict get $band_area $band] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      break
    }
  }
}
dict for {band area} $band_area {
  puts [format "Logic of the %s band: %.0f um2" $band $area]
}

# Size the columns and the die width
# The strips beside the outer columns hold the scheduler interface (west) and the register file
# (east), at least strip_width wide, or as wide as their logic needs over the die height below
# the output band at the band utilization.
set estimate_height [expr {$partition_height + $line_height + 40.0}]
set west_strip [snap_up [expr {max($strip_width, [dict get $band_area west] / ($band_utilization * $estimate_height))}] $site_width]
set east_strip [snap_up [expr {max($strip_width, [dict get $band_area east] / ($band_utilization * $estimate_height))}] $site_width]
set column_start [expr {$core_margin + $west_strip}]
lassign $die_size die_width die_height
set spare_width [expr {$die_width - ($column_start + $columns * $column_pitch + $east_strip + $core_margin)}]
if {$spare_width < -1e-6} {
  error [format "the columns and strips need %.3f um more than the frozen die width" [expr {-$spare_width}]]
}
set east_strip [expr {$east_strip + $spare_width}]
puts [format "Column: %d line SRAMs of %.3f um and %d channels of %.3f um, pitch %.3f um" \
  [llength $line_orients] $line_width [expr {round(($column_pitch - [llength $line_orients] * $line_width) / $sram_channel)}] \
  $sram_channel $column_pitch]
puts [format "Die width: %.3f margin + %.3f west strip + %d x %.3f columns + %.3f east strip + %.3f margin = %.3f um" \
  $core_margin $west_strip $columns $column_pitch $east_strip $core_margin $die_width]

# Place the partitions side by side on the south edge
# Their origins stay on the site grid and on the M5 tracks, so that the DFI ports can stand on
# the same tracks under their pins.
set partition_grid [expr {$site_width * 8}]
set partition_pitch [snap_down [expr {$partition_width + $partition_channel}] $partition_grid]
set partition_row [expr {($columns - 1) * $partition_pitch + $partition_width}]
set partition_start [snap_down [expr {($die_width - $partition_row) / 2}] $partition_grid]
puts [format "Partitions: %d x %.3f um with channels of %.3f um, %.3f um from %.3f um" \
  $columns $partition_width [expr {$partition_pitch - $partition_width}] $partition_row $partition_start]

# Size the bands and the die height
# The control band holds each column's share of the control logic at the band utilization,
# beside its tag SRAM and halo, and is at least as high as the tag SRAM and one halo. The output
# band holds the return registers in the height left under the core's top, which must hold them
# at the band utilization. The SRAM row starts where its M4 pins fall on the M4 tracks, every
# 2.16 um.
set control_area [expr {[dict get $band_area control] / $columns / $band_utilization + \
  ($tag_width + 2 * $macro_halo) * ($tag_height + 2 * $macro_halo)}]
set control_band [snap_up [expr {max($control_area / $column_pitch, $tag_height + $macro_halo)}] $row_height]
set partition_lift [snap_up [expr {$port_strip_rows * $row_height + $macro_halo}] $row_height]
set control_start [expr {$partition_lift + $partition_height + $macro_halo}]
set sram_grid 2.16
set sram_y [expr {[snap_up [expr {$control_start + $control_band + $macro_halo - 1.08}] $sram_grid] + 1.08}]
set control_band [expr {$sram_y - $macro_halo - $control_start}]
set output_start [expr {$sram_y + $line_height + $macro_halo}]
set output_need [expr {[dict get $band_area output] / $band_utilization / ($die_width - 2 * $core_margin)}]
set core_top [expr {$die_height - $core_margin}]
if {$output_start + $output_need > $core_top + 1e-6} {
  error [format "the bands need %.3f um more than the frozen die height" [expr {$output_start + $output_need - $core_top}]]
}
set output_band [expr {$core_top - $output_start}]
puts [format "Control band: %.0f um2 a column over %.3f um, at least %.3f um for the tag SRAM, %.3f um" \
  $control_area $column_pitch [expr {$tag_height + $macro_halo}] $control_band]
puts [format "Output band: %.0f um2 at %.0f%% over the core width, %.3f um" \
  [dict get $band_area output] [expr {100 * $band_utilization}] $output_band]
puts [format "Die height: %.3f lift + %.3f partition + %.3f halo + %.3f control + %.3f halo + %.3f SRAM + %.3f halo + %.3f output + %.3f margin = %.3f um" \
  $partition_lift $partition_height $macro_halo $control_band $macro_halo $line_height $macro_halo $output_band $core_margin $die_height]
puts [format "Die %.3f x %.3f um" $die_width $die_height]

# Make rows and tracks
# The core reaches the south edge, and the partitions stand partition_lift above it, so that the
# rows of the port strip stay clear of their halo.
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin 0 [expr {$die_width - $core_margin}] $core_top]
source $tracks_script

# Place a macro where planned and fix it
proc place_fixed {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Put the tag SRAM's pins on their tracks
# The router reaches a macro pin only on a track of its layer. The tag SRAM stands a halo below
# the SRAM row, or lower by whole rows until its first pin lies on a track.
set first_pin [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap iterm [$first_tag getITerms] {expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" ? $iterm : [continue]}}]] 0]
$first_tag setOrient $tag_orient
$first_tag setLocation 0 0
set pin_offset [[$first_pin getBBox] yCenter]
set pin_layer [[lindex [[lindex [[$first_pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
set pin_tracks [[$block findTrackGrid $pin_layer] getGridY]
set tag_y [expr {round(($sram_y - $macro_halo - $tag_height) / $row_height) * $row_height}]
for {set step 0} {$step < 16} {incr step} {
  set y [expr {$tag_y - $step * $row_height}]
  if {$y <= $sram_y - $macro_halo - $tag_height + 1e-6 && \
      [lsearch -sorted -integer $pin_tracks [expr {round($y * $dbu) + $pin_offset}]] >= 0} {
    break
  }
}
if {$step == 16} {
  error "no row puts the tag SRAM's pins on the [$pin_layer getName] tracks"
}
set tag_y $y
puts [format "Tag SRAMs at %.3f um, their pins on the %s tracks" $tag_y [$pin_layer getName]]

# Place each column
for {set column 0} {$column < $columns} {incr column} {
  set partition [lindex [dict get $partitions $column] 0]
  place_fixed $partition [expr {$partition_start + $column * $partition_pitch}] $partition_lift R0

  set column_x [expr {$column_start + $column * $column_pitch}]
  foreach orient $line_orients offset $offsets bank [lsort -integer [dict keys [dict get $line_srams $column]]] {
    place_fixed [dict get $line_srams $column $bank] [expr {$column_x + $offset}] $sram_y $orient
  }

  set tag [lindex [dict get $tag_srams $column] 0]
  place_fixed $tag [expr {$column_x + $tag_offset}] $tag_y $tag_orient
  puts [format "Column %d: partition at %.3f, line SRAMs from %.3f at %.3f, tag SRAM at %.3f" \
    $column [expr {$partition_start + $column * $partition_pitch}] $column_x $sram_y [expr {$column_x + $tag_offset}]]
}

# Name the pin spans
# Return ports take their column's width, core_clk the centre, and the west and east ports the
# bands below the SRAM row.
set pin_spans [dict create]
for {set column 0} {$column < $columns} {incr column} {
  set column_x [expr {$column_start + $column * $column_pitch}]
  dict set pin_spans column$column [list [expr {$column_x + 3.0}] [expr {$column_x + $column_pitch - 3.0}]]
}
dict set pin_spans centre [list [expr {$die_width / 2 - 2.5}] [expr {$die_width / 2 + 2.5}]]
dict set pin_spans bands [list 0.0 [expr {$sram_y - $macro_halo}]]
