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
# port_logic_levels gates, joins with those cells a region as deep as port_depth along the edge
# of the port's pin. The port's budget is then spent
# outside the block, and global placement gathers the register's logic beside it.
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
      if {[$inst getGroup] eq "NULL"} {
        [dict get $groups $edge] addInst $inst
      }
    }
  }
  dict for {edge group} $groups {
    puts "Held [llength [$group getInsts]] port register cells along the $edge edge"
  }
}

# Place globally
global_placement -timing_driven -density $place_density -random_seed $::env(FLOW_SEED)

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

# Keep port buffers off ports that stand on a macro pin
# A DFI port shares its shape with its partition's pin, so a buffer at the port could only stand
# outside the partition and would lengthen the wire it was to shorten. Repair may still buffer
# such a net where it also runs to other loads.
set touching {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    if {[[$iterm getInst] isBlock] && [$pin xMin] <= [$box xMax] && [$pin xMax] >= [$box xMin] && \
        [$pin yMin] <= [$box yMax] && [$pin yMax] >= [$box yMin]} {
      lappend touching $net
      $net setDoNotTouch 1
      break
    }
  }
}

# Buffer ports and repair
estimate_parasitics -placement
buffer_ports
foreach net $touching {
  $net setDoNotTouch 0
}
puts "Left [llength $touching] ports on macro pins without port buffers"
repair_design -case_ports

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
