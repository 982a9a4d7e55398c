# Placement

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
set build $::env(FLOW_BUILD)

read_db $build/scan.odb
foreach lib $slow_libraries {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty $nldm_dir/$macro.lib
}
foreach abstract $::env(FLOW_ABSTRACTS) {
  read_liberty ${abstract}_SS.lib
}

# Read constraints with ideal clocks and derates
set ::clock_tree_built 0
set_timing_derate -early [expr {1.0 - $timing_derate}]
set_timing_derate -late [expr {1.0 + $timing_derate}]
read_sdc $::env(FLOW_SDC)
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $barred_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold port registers along their edge
# A register that meets a port through buffers and inverters, and on inputs through up to
# port_logic_levels gates, joins a region as deep as port_depth along the edge of the port's pin.
# The port's budget is then spent outside the block, and global placement gathers the cells
# between register and port, and the register's other logic, beside it.
proc port_cells {bterm} {
  global port_logic_levels
  set net [$bterm getNet]
  set cells {}
  if {[$bterm getIoType] eq "INPUT"} {
    set nets [list $net 0]
    set registers 0
    while {[llength $nets] > 0} {
      set nets [lassign $nets net levels]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst isBlock] || [$inst getFirstOutput] eq "NULL" && \
            ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          lappend cells $inst
          incr registers
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          lappend cells $inst
          lappend nets [[$inst getFirstOutput] getNet] $levels
        } elseif {$levels < $port_logic_levels && [regexp {^(AND|OR|NAND|NOR|AO|OA|XOR|XNOR)} $master]} {
          lappend cells $inst
          lappend nets [[$inst getFirstOutput] getNet] [expr {$levels + 1}]
        }
      }
    }
    return [expr {$registers ? [lsort -unique $cells] : {}}]
  }
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    lappend cells $inst
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      return $cells
    }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
}
if {[info exists port_registers]} {
  set core [$block getCoreArea]
  set depth [expr {round($port_depth * $dbu)}]
  set groups [dict create]
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $port_registers {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} {
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    if {[$pin xMin] <= [$core xMin]} {
      set edge west
      set box [list [$core xMin] [$core yMin] [expr {[$core xMin] + $depth}] [$core yMax]]
    } elseif {[$pin xMax] >= [$core xMax]} {
      set edge east
      set box [list [expr {[$core xMax] - $depth}] [$core yMin] [$core xMax] [$core yMax]]
    } elseif {[$pin yMax] >= [$core yMax]} {
      set edge north
      set box [list [$core xMin] [expr {[$core yMax] - $depth}] [$core xMax] [$core yMax]]
    } else {
      set edge south
      set box [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $depth}]]
    }
    if {![dict exists $groups $edge]} {
      set region [odb::dbRegion_create $block ${edge}_ports]
      $region setRegionType INCLUSIVE
      odb::dbBox_create $region {*}$box
      dict set groups $edge [odb::dbGroup_create $region ${edge}_ports]
    }
    foreach inst [port_cells $bterm] {
      if {[$inst getGroup] eq "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        [dict get $groups $edge] addInst $inst
      }
    }
  }
  dict for {edge group} $groups {
    puts "Held [llength [$group getInsts]] port registers along the $edge edge"
  }
}

# Buffer the ports under the partitions
# A DFI port faces its partition's pin across the port strip, or stands a few tracks aside where
# a strap of the core grid took the track under the pin. Its buffer stands in the strip
# straight over the port, in the first free site of the next strip row in turn, and is fixed
# there. Where the port also runs to other loads (rd_rstN_n), a buffer beside the macro takes
# those loads first. Both nets stay as they are through placement and repair.
proc strip_rows {macro} {
  global block macro_halo dbu
  set outline [$macro getBBox]
  set floor [expr {[$outline yMin] - round($macro_halo * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $floor && [$box xMin] < [$outline xMax] && [$box xMax] > [$outline xMin]} {
      lappend rows $row
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
}
proc strip_site {row x width} {
  global taken
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  set x [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
  set key [$row getName]
  while {$x + $width <= [$box xMax]} {
    set clear 1
    foreach span [expr {[dict exists $taken $key] ? [dict get $taken $key] : {}}] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set clear 0
        set x [expr {[$box xMin] + (($high - [$box xMin] + $site - 1) / $site) * $site}]
        break
      }
    }
    if {$clear} {
      dict lappend taken $key [list $x [expr {$x + $width}]]
      return $x
    }
  }
  error "no free site in [$row getName] for a port buffer"
}

set touching {}
set split 0
set strip_buffers 0
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isBlock] && [$inst isPlaced]} {
    set box [$inst getBBox]
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == [$box yMin]} {
        dict lappend taken [$row getName] [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set die [$block getDieArea]
set reach [expr {[info exists macro_halo] ? round($macro_halo * $dbu) : 0}]
set next_row [dict create]
set south_ports {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] > 0} {
    lappend south_ports [list [[[lindex [$bterm getBPins] 0] getBBox] xMin] $bterm]
  }
}
foreach entry [lsort -integer -index 0 $south_ports] {
  set bterm [lindex $entry 1]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] != [$die yMin]} {
    continue
  }
  set macro ""
  set others {}
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    if {[[$iterm getInst] isBlock] && abs([$pin xCenter] - [$box xCenter]) <= $reach} {
      set macro [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend others [sta::find_pin [$iterm getName]]
    }
  }
  if {$macro eq ""} {
    continue
  }

  # Take the other loads to a buffer beside the macro
  if {[llength $others] > 0} {
    set outline [$macro getBBox]
    set places [list \
      [list [$box xCenter] [expr {[$outline yMax] + $reach}]] \
      [list [expr {[$outline xMin] - $reach}] [$box yCenter]] \
      [list [expr {[$outline xMax] + $reach}] [$box yCenter]]]
    set places [lsort -integer -index 2 [lmap place $places {
      lassign $place x y
      list $x $y [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    }]]
    lassign [lindex $places 0] x y
    insert_buffer -buffer_cell $split_buffer -load_pins $others -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name [$bterm getName]_split -net_name [$bterm getName]_split
    incr split
  }

  # Put the port's buffer in the strip over the port
  set rows [strip_rows $macro]
  if {[llength $rows] == 0} {
    error "no port strip under [$macro getName] for [$bterm getName]"
  }
  set cell [expr {[sta::is_clock_src [sta::find_pin [$bterm getName]]] ? $port_clock_buffer : $port_buffer}]
  set index [expr {[dict exists $next_row [$macro getName]] ? [dict get $next_row [$macro getName]] : 0}]
  dict set next_row [$macro getName] [expr {($index + 1) % [llength $rows]}]
  set row [lindex $rows $index]
  set width [[[$block getDataBase] findMaster $cell] getWidth]
  set x [strip_site $row [expr {[$box xCenter] - $width / 2}] $width]
  regsub -all {[][]} [$bterm getName] {_} base
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net [$net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double([[$row getBBox] yMin]) / $dbu}]] \
    -buffer_name ${base}_port -net_name ${base}_buffered]]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x [[$row getBBox] yMin]
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  incr strip_buffers
  lappend touching [$bterm getNet] [[$buffer getFirstOutput] getNet]
  [$bterm getNet] setDoNotTouch 1
  [[$buffer getFirstOutput] getNet] setDoNotTouch 1
}
puts "Buffered $strip_buffers ports in the strips under the partitions, $split of them with a buffer for their other loads"

# Place globally
global_placement -timing_driven -density $place_density -random_seed $::env(FLOW_SEED)

# Spread relay registers along their way
# A relay register carries data between distant ends, such as the accept and issue stages
# between the west ports and the columns. Each is set halfway between the registers, macros and
# ports that feed it through a few gates and those that it feeds, several times over so that
# chained stages space out evenly, and a place over a macro or its halo moves to the nearest
# edge. Sources with many loads (resets, enables) are no ends. The relays are then fixed while
# global placement places the logic again around them.
proc register_ends {inst direction} {
  global relay_fanout
  set ends {}
  if {$direction eq "in"} {
    set nets [list [[$inst findITerm D] getNet] 0]
  } else {
    set nets [list [[$inst getFirstOutput] getNet] 0]
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net depth]
    if {$net eq "NULL"} {
      continue
    }
    if {$direction eq "in"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        foreach bterm [$net getBTerms] {
          lappend ends [[lindex [$bterm getBPins] 0] getBBox]
        }
        continue
      }
      set others [list $driver]
    } else {
      set others [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      foreach bterm [$net getBTerms] {
        lappend ends [[lindex [$bterm getBPins] 0] getBBox]
      }
    }
    foreach iterm $others {
      set other [$iterm getInst]
      if {$other eq $inst} {
        continue
      }
      if {[$other isBlock] || [regexp {^(SDF|DFF)} [[$other getMaster] getName]]} {
        if {$direction eq "in" && [llength [$net getITerms]] > $relay_fanout} {
          continue
        }
        lappend ends [$iterm getBBox]
      } elseif {$depth < 3} {
        if {$direction eq "in"} {
          foreach input [$other getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend nets [$input getNet] [expr {$depth + 1}]
            }
          }
        } elseif {[$other getFirstOutput] ne "NULL"} {
          lappend nets [[$other getFirstOutput] getNet] [expr {$depth + 1}]
        }
      }
    }
  }
  return $ends
}
proc centroid {boxes} {
  set x 0.0
  set y 0.0
  foreach box $boxes {
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  return [list [expr {$x / [llength $boxes]}] [expr {$y / [llength $boxes]}]]
}
proc outside_macros {x y} {
  global block macro_halo dbu
  set halo [expr {round($macro_halo * $dbu)}]
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set exits [lsort -integer -index 0 [list \
        [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
      lassign [lindex $exits 0] distance x y
    }
  }
  return [list $x $y]
}
if {[info exists relay_registers]} {
  set relays [lmap inst [$block getInsts] {
    set name [$inst getName]
    set matched 0
    foreach pattern $relay_registers {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    expr {$matched ? $inst : [continue]}
  }]
  for {set round 0} {$round < 6} {incr round} {
    set moves {}
    foreach inst $relays {
      set sources [register_ends $inst in]
      set sinks [register_ends $inst out]
      if {[llength $sources] == 0 || [llength $sinks] == 0} {
        continue
      }
      lassign [centroid $sources] source_x source_y
      lassign [centroid $sinks] sink_x sink_y
      set width [[$inst getMaster] getWidth]
      lappend moves $inst {*}[outside_macros [expr {round(($source_x + $sink_x - $width) / 2)}] [expr {round(($source_y + $sink_y) / 2)}]]
    }
    foreach {inst x y} $moves {
      $inst setLocation $x $y
    }
  }
  foreach inst $relays {
    $inst setPlacementStatus FIRM
  }
  global_placement -timing_driven -density $place_density -random_seed $::env(FLOW_SEED)
  foreach inst $relays {
    $inst setPlacementStatus PLACED
  }
  puts "Spread [expr {[llength $moves] / 3}] relay registers and placed their logic again"
}

# Move registers beside the macro pins that they drive
# Each group of registers is set in bit order in two rows over the span of its pins, just
# outside the macro's halo on the north side. A register takes along the inverter or buffer
# that it drives alone on its way to the pin. Legalization later moves them only as far as the
# taps and other cells need.
proc output_followers {inst} {
  set followers {}
  while {1} {
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      break
    }
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      break
    }
    lappend followers $inst
  }
  return $followers
}
if {[info exists pinned_registers]} {
  set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
  foreach {pattern macro_name pin_pattern} $pinned_registers {
    set macro [$block findInst $macro_name]
    set registers [lsort -command {apply {{a b} {
      regexp {\[([0-9]+)\\?\]} [$a getName] -> bit_a
      regexp {\[([0-9]+)\\?\]} [$b getName] -> bit_b
      expr {$bit_a - $bit_b}
    }}} [lmap inst [$block getInsts] {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]]
    set pin_x {}
    foreach iterm [$macro getITerms] {
      if {[string match $pin_pattern [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        if {[$box yMax] != [[$macro getBBox] yMax]} {
          error "pin [[$iterm getMTerm] getName] of $macro_name is not on its north edge"
        }
        lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    if {[llength $registers] == 0 || [llength $registers] != [llength $pin_x]} {
      error "[llength $registers] registers match $pattern for [llength $pin_x] pins $pin_pattern of $macro_name"
    }
    set centre [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
    set per_row [expr {([llength $registers] + 1) / 2}]
    set bottom [expr {[[$macro getBBox] yMax] + round(ceil($macro_halo / $row_height) * $row_height * $dbu)}]
    for {set row 0} {$row < 2} {incr row} {
      set cells {}
      foreach inst [lrange $registers [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]] {
        lappend cells $inst {*}[output_followers $inst]
      }
      set width 0
      foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
      }
      set x [expr {$centre - $width / 2}]
      foreach inst $cells {
        $inst setLocation $x [expr {$bottom + round($row * $row_height * $dbu)}]
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
      }
    }
    puts "Moved [llength $registers] registers $pattern beside the pins $pin_pattern of $macro_name"
  }
}

# Stitch the scan chains
source flow/scan_stitch.tcl

# Root the scan enable tree
# The port is held by case analysis in the functional constraints, so buffer_ports passes it
# over. A buffer of its own at the pin lets repair build the scan enable a tree.
set enable_pin [[[$block findBTerm $scan_enable_port] getBPins] getBBox]
set core [$block getCoreArea]
set root_x [expr {min(max([$enable_pin xCenter], [$core xMin] + $dbu), [$core xMax] - $dbu) / double($dbu)}]
set root_y [expr {min(max([$enable_pin yCenter], [$core yMin] + $dbu), [$core yMax] - $dbu) / double($dbu)}]
insert_buffer -buffer_cell $scan_enable_buffer -net $scan_enable_port -location [list $root_x $root_y] \
  -buffer_name scan_enable_root -net_name scan_enable_tree

# Buffer ports and repair
# Where a level asks for it, the port buffers are held, since setup repair otherwise takes some
# out again as needless, and sign-off wants a buffer at every port.
estimate_parasitics -placement
buffer_ports
set held_ports 0
foreach bterm [expr {[info exists hold_port_buffers] && $hold_port_buffers ? [$block getBTerms] : {}}] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set cells [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  } else {
    set cells [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  }
  if {[llength $cells] == 1 && [string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    [lindex $cells 0] setDoNotTouch 1
    incr held_ports
  }
}
puts "Held $held_ports port buffers"
repair_design -case_ports

# Repair setup at the slow corner
# Logic and pin order keep their form, so the netlist stays close to the synthesized one for
# the equivalence proof.
repair_timing -setup -skip_pin_swap
foreach net $touching {
  $net setDoNotTouch 0
}

# Legalize
detailed_placement
check_placement -verbose

# Report how far the moved registers stand from their pins
if {[info exists pinned_registers]} {
  foreach {pattern macro_name pin_pattern} $pinned_registers {
    set macro [$block findInst $macro_name]
    set farthest 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]] || ![regexp {\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
        continue
      }
      set pin [[$macro findITerm [string map [list * "\[$bit\]"] $pin_pattern]] getBBox]
      set box [$inst getBBox]
      set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
      set farthest [expr {max($farthest, $distance)}]
    }
    puts [format "Registers %s stand within %.1f um of the pins %s of %s" $pattern [expr {double($farthest) / $dbu}] $pin_pattern $macro_name]
  }
}

# Count cells by threshold voltage
set vt_count [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vt_count $vt
  }
}
set taps [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $tap_master ? $inst : [continue]}}]]
dict incr vt_count R [expr {-$taps}]
set cell_count [expr {[dict get $vt_count R] + [dict get $vt_count L] + [dict get $vt_count SL]}]
puts [format "Cells after placement without taps: %d (RVT %d, LVT %d, SLVT %d, %.1f%% SLVT)" $cell_count \
  [dict get $vt_count R] [dict get $vt_count L] [dict get $vt_count SL] [expr {100.0 * [dict get $vt_count SL] / $cell_count}]]

# Report timing at the slow corner
estimate_parasitics -placement
set report $build/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
puts "Setup and hold at SS with [expr {100 * $timing_derate}]% derates:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Save
write_db $build/place.odb
write_def $build/place.def
