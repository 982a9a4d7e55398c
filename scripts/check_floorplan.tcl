# Floorplan and scan check

lassign $::env(FLOW_ARGS) level floorplan_def placed_def settings
if {$settings eq ""} {
  set settings flow/$level.tcl
}
puts "Checking $level: settings $settings, floorplan $floorplan_def, placement $placed_def"

# Targets of the specification
# Utilization is held at the floorplan, with the scan flops in and before placement adds
# buffers. A level whose outline is set by hand has no utilization or aspect target.
set targets [dict create \
  drb_subch [dict create \
    outline {92.34 46.17} utilization 0.58 utilization_tolerance 0.02 aspect 2.0 aspect_tolerance 0.01 \
    top_layer M6 pin_layers {M5} chains 8 balance 0.10 \
    functional_clocks {core_clk rd_clk} \
    edges {south {rd_clk rd_rst_n dfi_rddata* dfi_rddata_valid*} north *} \
    ordered_buses {south dfi_rddata} \
    macros {} macro_keepout 0] \
  drb_top [dict create \
    outline {525.96 190.08} top_layer M7 pin_layers {M4 M5 M6 M7} chains 16 balance 0.10 \
    functional_clocks {core_clk rd_clk0 rd_clk1 rd_clk2 rd_clk3 fab_clk} \
    edges {
      south {rd_clk* rd_rst*_n dfi*}
      west {sch_* core_rst_n}
      east {fab_clk fab_rst_n ahb_* scan_* test_mode}
      north *} \
    ordered_buses {} \
    macros {fakeram_256x128 {R180 MX} fakeram7_256x32 {R0 R90} drb_subch {R0}} \
    macro_keepout 2.0 partition_channel 12.0 centre_pins {core_clk} centre_tolerance 5.0 \
    column_pins {ret0_* ret1_* ret2_* ret3_*} partition_chains 8]]
if {![dict exists $targets $level]} {
  error "no targets for level $level"
}
set target [dict get $targets $level]

set failures 0
proc verdict {passed item text} {
  global failures
  if {$passed} {
    puts "PASS  $item: $text"
  } else {
    puts "FAIL  $item: $text"
    incr failures
  }
}

# Read the flow's settings
source flow/platform.tcl
source $settings

# Hold the settings to the targets
proc layer_number {name} {
  return [string range $name 1 end]
}
lassign [dict get $target outline] outline_width outline_height
verdict [expr {[info exists die_size] && [llength $die_size] == 2 && abs([lindex $die_size 0] - $outline_width) < 1e-6 && \
  abs([lindex $die_size 1] - $outline_height) < 1e-6}] settings/outline \
  "die size [expr {[info exists die_size] ? $die_size : {not set}}], frozen outline $outline_width x $outline_height um"
set top_layer [dict get $target top_layer]
set top_signal [lindex [split $signal_layers -] 1]
verdict [expr {[layer_number $top_signal] <= [layer_number $top_layer]}] settings/routing \
  "signal layers $signal_layers, top layer $top_layer"
verdict [expr {[layer_number $grid_pin_layer] <= [layer_number $top_layer]}] settings/grid \
  "grid pins on $grid_pin_layer"
verdict [expr {$scan_chains == [dict get $target chains]}] settings/chains \
  "$scan_chains chains, [dict get $target chains] planned"
if {[dict exists $target utilization]} {
  verdict [expr {abs($core_utilization - [dict get $target utilization]) < 1e-6}] settings/utilization \
    "floorplan utilization $core_utilization"
  verdict [expr {abs($die_aspect - [dict get $target aspect]) < 1e-6}] settings/aspect \
    "die aspect $die_aspect"
}

# Read the placed layout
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
read_def $placed_def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

# Hold the die to the frozen outline
verdict [expr {abs($die_width - $outline_width) < 1e-3 && abs($die_height - $outline_height) < 1e-3}] floorplan/outline \
  [format "die %.3f x %.3f um, frozen outline %.3f x %.3f um" $die_width $die_height $outline_width $outline_height]

# Measure utilization at the floorplan
# The floorplan's DEF is read as text: rows give the core, and components their masters.
if {[dict exists $target utilization]} {
  set core_area 0.0
  set cell_area 0.0
  set file [open $floorplan_def]
  set section ""
  while {[gets $file line] >= 0} {
    if {[regexp {^ROW \S+ \S+ \S+ \S+ \S+ DO (\d+) BY (\d+) STEP} $line -> columns rows]} {
      set site [[lindex [$db getLibs] 0] findSite $site_name]
      set core_area [expr {$core_area + $columns * $rows * [$site getWidth] * [$site getHeight] / $dbu / $dbu}]
    } elseif {[regexp {^COMPONENTS} $line]} {
      set section components
    } elseif {[regexp {^END COMPONENTS} $line]} {
      set section ""
    } elseif {$section eq "components" && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "unknown master $master_name in $floorplan_def"
      }
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
  close $file
  if {$core_area == 0} {
    error "no rows in $floorplan_def"
  }
  set utilization [expr {$cell_area / $core_area}]
  verdict [expr {abs($utilization - [dict get $target utilization]) <= [dict get $target utilization_tolerance]}] \
    floorplan/utilization [format "%.1f%% at the floorplan (target %.0f%% +-%.0f)" [expr {100 * $utilization}] \
      [expr {100 * [dict get $target utilization]}] [expr {100 * [dict get $target utilization_tolerance]}]]

  set aspect [expr {$die_width / $die_height}]
  verdict [expr {abs($aspect - [dict get $target aspect]) <= [dict get $target aspect_tolerance]}] floorplan/aspect \
    [format "die %.3f x %.3f um, width over height %.3f" $die_width $die_height $aspect]
}

# Report placed utilization
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
puts [format "INFO  placement/utilization: %.1f%% of the core after placement and repair" \
  [expr {100 * $placed_area / ([$core dx] / $dbu * [$core dy] / $dbu)}]]

# Sort each port to its planned edge
proc planned_edge {name} {
  global target
  foreach {edge patterns} [dict get $target edges] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $edge
      }
    }
  }
  return none
}
proc actual_edge {box} {
  global die
  if {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

# Check pins by edge and layer
set misplaced {}
set wrong_layer {}
set pin_x [dict create]
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      incr pin_count
      set edge [actual_edge $box]
      if {$edge ne [planned_edge $name]} {
        lappend misplaced "$name ($edge, planned [planned_edge $name])"
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni [dict get $target pin_layers]} {
        lappend wrong_layer "$name ($layer)"
      }
      dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] pins/edges \
  "$pin_count pins, [llength $misplaced] off their edge[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"
verdict [expr {[llength $wrong_layer] == 0}] pins/layers \
  "pins on [dict get $target pin_layers][expr {[llength $wrong_layer] ? ", not: [lrange $wrong_layer 0 4]" : ""}]"

# Check bus order along the edge
foreach {edge bus} [dict get $target ordered_buses] {
  set previous -1
  set out_of_order {}
  for {set bit 0} {[dict exists $pin_x "$bus\[$bit\]"]} {incr bit} {
    set x [dict get $pin_x "$bus\[$bit\]"]
    if {$x <= $previous} {
      lappend out_of_order $bit
    }
    set previous $x
  }
  verdict [expr {$bit > 0 && [llength $out_of_order] == 0}] pins/order \
    "$bus\[[expr {$bit - 1}]:0\] in bit order along the $edge edge[expr {[llength $out_of_order] ? ", not at bits [lrange $out_of_order 0 4]" : ""}]"
}

# Check layers of every shape
set top_level [[[$db getTech] findLayer $top_layer] getRoutingLevel]
set high_shapes 0
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
  # A routed net's wire is read by decoding it: each point of a path lies on the path's layer,
  # and a via reaches up to its top layer.
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch -- $opcode \
        $odb::dbWireDecoder_POINT - \
        $odb::dbWireDecoder_POINT_EXT - \
        $odb::dbWireDecoder_RECT {
          if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
            incr high_wires
          }
        } \
        $odb::dbWireDecoder_TECH_VIA {
          if {[[[$decoder getTechVia] getTopLayer] getRoutingLevel] > $top_level} {
            incr high_wires
          }
        } \
        $odb::dbWireDecoder_VIA {
          if {[[[$decoder getVia] getTopLayer] getRoutingLevel] > $top_level} {
            incr high_wires
          }
        }
    }
  }
}
verdict [expr {$high_shapes + $high_wires == 0}] routing/top_layer \
  "$high_shapes pin and special wire shapes and $high_wires routed wire points and vias above $top_layer"

# Check macros, their orientation and keep-out
set macro_rules [dict get $target macros]
set keepout [expr {round([dict get $target macro_keepout] * $dbu)}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  } elseif {![[$inst getMaster] isPad]} {
    lappend cells $inst
  }
}
set bad_macros {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_rules $master]} {
    lappend bad_macros "[$inst getName] ($master not planned)"
  } elseif {[$inst getOrient] ni [dict get $macro_rules $master]} {
    lappend bad_macros "[$inst getName] ([$inst getOrient])"
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $keepout}]
  set y0 [expr {[$box yMin] - $keepout}]
  set x1 [expr {[$box xMax] + $keepout}]
  set y1 [expr {[$box yMax] + $keepout}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      lappend bad_macros "[$inst getName] (cell [$cell getName] in keep-out)"
      break
    }
  }
}
verdict [expr {[llength $bad_macros] == 0}] macros \
  "[llength $macros] macros[expr {[llength $bad_macros] ? ": [lrange $bad_macros 0 4]" : " in planned orientations with clear keep-outs"}]"

# Check each line SRAM's orientation against its bank's plan
# Banks alternate S and FS so that their pin edges share channels, and a swap inside the set of
# planned orientations would turn a pin edge to a back.
if {[info exists line_orients]} {
  set misoriented {}
  set line_count 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $line_sram && [regexp {g_bank\\?\[([0-9]+)} [$inst getName] -> bank]} {
      incr line_count
      if {[$inst getOrient] ne [lindex $line_orients $bank]} {
        lappend misoriented "[$inst getName] ([$inst getOrient], planned [lindex $line_orients $bank])"
      }
    }
  }
  verdict [expr {$line_count > 0 && [llength $misoriented] == 0}] macros/banks \
    "$line_count line SRAMs in the orientation of their bank[expr {[llength $misoriented] ? ": [lrange $misoriented 0 3]" : ""}]"
}

# Check the partitions on the port strip and the channels between them
if {[dict exists $target partition_channel]} {
  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst $macros {expr {[[$inst getMaster] getName] in [lmap abstract $::env(FLOW_ABSTRACTS) {file tail $abstract}] ? $inst : [continue]}}]]
  set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
  set lift [expr {ceil(($port_strip_rows * $row_height + $macro_halo) / $row_height - 1e-6) * $row_height}]
  set off_strip {}
  set wide {}
  set previous ""
  foreach inst $partitions {
    set height [expr {double([[$inst getBBox] yMin] - [$die yMin]) / $dbu}]
    if {abs($height - $lift) > 1e-3} {
      lappend off_strip [format "%s at %.3f um" [$inst getName] $height]
    }
    if {$previous ne ""} {
      set gap [expr {([[$inst getBBox] xMin] - [[$previous getBBox] xMax]) / $dbu}]
      if {$gap < 0 || $gap > [dict get $target partition_channel]} {
        lappend wide [format "%s to %s %.3f um" [$previous getName] [$inst getName] $gap]
      }
    }
    set previous $inst
  }
  verdict [expr {[llength $partitions] > 0 && [llength $off_strip] == 0}] macros/port_strip \
    [format "%d partitions on the port strip, %.3f um above the south edge%s" [llength $partitions] $lift \
      [expr {[llength $off_strip] ? ", not: $off_strip" : ""}]]
  verdict [expr {[llength $partitions] > 0 && [llength $wide] == 0}] macros/channels \
    "channels between partitions within [dict get $target partition_channel] um[expr {[llength $wide] ? ", not: $wide" : ""}]"

  # Check that each south port feeds one buffer in the strip, under the partition pin that it drives
  # The buffer drives a partition pin within a micron of the port, where the port moved off a strap,
  # and stands below the partition's halo within the partition's width.
  set pin_reach [expr {round(1.0 * $dbu)}]
  set unmatched {}
  set under 0
  foreach bterm [$block getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[actual_edge $box] ne "south"} {
      continue
    }
    incr under
    set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
    set met 0
    if {$buffer ne "" && [string match BUF* [[$buffer getMaster] getName]]} {
      foreach iterm [[[$buffer getFirstOutput] getNet] getITerms] {
        set inst [$iterm getInst]
        set pin [$iterm getBBox]
        if {[$inst isBlock] && abs([$pin xCenter] - [$box xCenter]) <= $pin_reach} {
          set cell_box [$buffer getBBox]
          set outline [$inst getBBox]
          if {[$cell_box yMax] <= [$outline yMin] - round($macro_halo * $dbu) && \
              [$cell_box xMin] >= [$outline xMin] && [$cell_box xMax] <= [$outline xMax]} {
            set met 1
          }
        }
      }
    }
    if {!$met} {
      lappend unmatched [$bterm getName]
    }
  }
  verdict [expr {$under > 0 && [llength $unmatched] == 0}] pins/under_partitions \
    "$under south ports buffered in the strip under their partition pins[expr {[llength $unmatched] ? ", not: [lrange $unmatched 0 4]" : ""}]"
}

# Check ports over their own column and at the centre
# Column c spans from the west edge of its first line SRAM to that of column c + 1, or to the
# die's east edge.
if {[dict exists $target column_pins]} {
  set column_starts {}
  set column 0
  foreach pattern [dict get $target column_pins] {
    set start ""
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $line_sram && [regexp "^u_line_store$column\\." [$inst getName]]} {
        set start [expr {$start eq "" ? [[$inst getBBox] xMin] : min($start, [[$inst getBBox] xMin])}]
      }
    }
    lappend column_starts $start
    incr column
  }
  lappend column_starts [$die xMax]
  set strays {}
  set column 0
  foreach pattern [dict get $target column_pins] {
    set low [lindex $column_starts $column]
    set high [lindex $column_starts $column+1]
    dict for {name x} $pin_x {
      if {[string match $pattern $name] && ($low eq "" || $x < $low || $x > $high)} {
        lappend strays "$name (column $column)"
      }
    }
    incr column
  }
  verdict [expr {[llength $strays] == 0}] pins/columns \
    "return ports over their own column[expr {[llength $strays] ? ", not: [lrange $strays 0 4]" : ""}]"

  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set off_centre {}
  foreach name [dict get $target centre_pins] {
    if {![dict exists $pin_x $name] || abs([dict get $pin_x $name] - $centre) > [dict get $target centre_tolerance] * $dbu} {
      lappend off_centre $name
    }
  }
  verdict [expr {[llength $off_centre] == 0}] pins/centre \
    "[dict get $target centre_pins] within [dict get $target centre_tolerance] um of the north edge's centre[expr {[llength $off_centre] ? ", not: $off_centre" : ""}]"
}

# Trace clock domains through the clock network
# A register's domain is the functional clock port that its clock pin reaches back to through
# buffers, gates and the scan clock multiplexers; scan_clk is left aside. The trace of a clock
# gate's enable stops at registers and macros.
set net_ports [dict create]
proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}
proc ports_behind {net} {
  global net_ports
  set key [$net getName]
  if {[dict exists $net_ports $key]} {
    return [dict get $net_ports $key]
  }
  dict set net_ports $key {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst] || [$inst isBlock]} {
      lappend found "register"
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[ports_behind [$input getNet]]
      }
    }
  }
  set found [lsort -unique $found]
  dict set net_ports $key $found
  return $found
}
proc domain_of {inst} {
  global target
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return none
  }
  set domains {}
  foreach port [ports_behind [$clock getNet]] {
    if {$port in [dict get $target functional_clocks]} {
      lappend domains $port
    }
  }
  if {[llength $domains] != 1} {
    return "none"
  }
  return [lindex $domains 0]
}

# Follow a net through buffers to the scan inputs and ports that it reaches
proc scan_loads {net} {
  global scan_out_port
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "$scan_out_port\\\[*" [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[regexp {^(CK)?(BUF|HB|INV)} $master]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[scan_loads [$output getNet]]
      }
    }
  }
  return $loads
}

# Find what drives a flop's data through logic
# A flop whose data comes from a register of another domain, or from a crossing input, is a
# synchronizer's first stage. The check cannot see inside a macro, so a macro's outputs are
# taken to be registered in the domain of the flops that read them.
set net_drivers [dict create]
proc drivers_behind {net} {
  global net_drivers crossing_inputs
  set key [$net getName]
  if {[dict exists $net_drivers $key]} {
    return [dict get $net_drivers $key]
  }
  dict set net_drivers $key {}
  set found {}
  foreach bterm [$net getBTerms] {
    foreach pattern $crossing_inputs {
      if {[$bterm getIoType] eq "INPUT" && [string match $pattern [$bterm getName]]} {
        lappend found crossing
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      lappend found [domain_of $inst]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[drivers_behind [$input getNet]]
      }
    }
  }
  set found [lsort -unique $found]
  dict set net_drivers $key $found
  return $found
}
proc first_stage {inst} {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    return 0
  }
  set own [domain_of $inst]
  foreach source [drivers_behind $data] {
    if {$source ne $own && $source ne "none"} {
      return 1
    }
  }
  return 0
}

# Trace the scan chains
set first_stage_ends {}
set chained [dict create]
set chain_lengths [dict create]
set chain_report {}
set broken {}
set mixed {}
for {set index 0} {$index < [dict get $target chains]} {incr index} {
  set port [$block findBTerm "$scan_in_port\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "chain $index has no scan input"
    continue
  }
  set net [$port getNet]
  set length 0
  set domains {}
  set end ""
  set last_flop ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend broken "chain $index forks or stops after $length flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $chained [$object getName]]} {
      lappend broken "chain $index loops at [$object getName]"
      break
    }
    dict set chained [$object getName] $index
    lappend domains [domain_of $object]
    set last_flop $object
    incr length
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend broken "chain $index stops at [$object getName]"
      break
    }
  }
  if {$end ne "$scan_out_port\[$index\]"} {
    lappend broken "chain $index ends at '$end', not $scan_out_port\[$index\]"
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] != 1 || $domains eq "none"} {
    lappend mixed "chain $index ($domains)"
  }
  dict lappend chain_lengths [lindex $domains 0] $length
  if {$last_flop ne "" && [first_stage $last_flop]} {
    lappend first_stage_ends "chain $index ([$last_flop getName])"
  }
  lappend chain_report [format "      chain %d: %s, %d flops" $index [join $domains +] $length]
}
puts [join $chain_report \n]
verdict [expr {[llength $broken] == 0}] scan/chains \
  "[dict get $target chains] chains from $scan_in_port to $scan_out_port[expr {[llength $broken] ? ": [lrange $broken 0 3]" : ""}]"
verdict [expr {[llength $mixed] == 0}] scan/domains \
  "no chain mixes clock domains[expr {[llength $mixed] ? ": [lrange $mixed 0 3]" : ""}]"
verdict [expr {[llength $first_stage_ends] == 0}] scan/ends \
  "no chain ends on a synchronizer's first stage[expr {[llength $first_stage_ends] ? ": [lrange $first_stage_ends 0 3]" : ""}]"

# Check the partitions' chains straight through the top
# Partition N's chain k runs from the top's scan input 16 + 8N + k to the partition's scan input
# k, and from its scan output k to the top's scan output of the same number, through buffers
# and pairs of inverters only.
proc buffered_reach {net {inverted 0}} {
  set reached {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && !$inverted} {
      lappend reached [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {[regexp {^(CK)?(BUF|HB|INV)} [[$inst getMaster] getName] -> clock kind] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend reached {*}[buffered_reach [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
    } elseif {!$inverted} {
      lappend reached "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $reached
}
if {[dict exists $target partition_chains]} {
  set per_partition [dict get $target partition_chains]
  set broken_through {}
  set through 0
  foreach inst $partitions {
    regexp {[0-9]+} [$inst getName] column
    for {set k 0} {$k < $per_partition} {incr k} {
      set index [expr {[dict get $target chains] + $per_partition * $column + $k}]
      set port [$block findBTerm "$scan_in_port\[$index\]"]
      if {$port eq "NULL" || [$port getNet] eq "NULL" || \
          "[$inst getName]/$scan_in_port\[$k\]" ni [buffered_reach [$port getNet]]} {
        lappend broken_through "$scan_in_port\[$index\] to [$inst getName]"
      }
      set output [$inst findITerm "$scan_out_port\[$k\]"]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || \
          "$scan_out_port\[$index\]" ni [buffered_reach [$output getNet]]} {
        lappend broken_through "[$inst getName] to $scan_out_port\[$index\]"
      }
      incr through
    }
  }
  verdict [expr {$through > 0 && [llength $broken_through] == 0}] scan/partitions \
    "$through partition chains straight between the top's scan ports[expr {[llength $broken_through] ? ", not: [lrange $broken_through 0 3]" : ""}]"
}

# Check every scan flop is on a chain
set loose 0
set flops_by_domain [dict create]
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict incr flops_by_domain [domain_of $inst]
    if {![dict exists $chained [$inst getName]]} {
      incr loose
    }
  } elseif {[regexp {^DFF(H|L)Q} [[$inst getMaster] getName]]} {
    incr loose
  }
}
verdict [expr {$loose == 0}] scan/coverage "[dict size $chained] flops on chains, $loose flops off them"

# Check balance and the share of chains by domain
dict for {domain lengths} $chain_lengths {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  verdict [expr {$longest > 0 && ($longest - $shortest) <= [dict get $target balance] * $longest}] scan/balance/$domain \
    "[llength $lengths] chains of $shortest to $longest flops"
}
set total 0
dict for {domain count} $flops_by_domain {
  incr total $count
}
dict for {domain count} $flops_by_domain {
  set share [expr {double([dict get $target chains]) * $count / $total}]
  set given [expr {[dict exists $chain_lengths $domain] ? [llength [dict get $chain_lengths $domain]] : 0}]
  verdict [expr {$given >= 1 && abs($given - $share) < 1.0}] scan/share/$domain \
    [format "%d chains for %d of %d flops (%.2f in proportion)" $given $count $total $share]
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
