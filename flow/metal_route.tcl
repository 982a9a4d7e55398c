# Routing of a metal-only change
#
# Reads the edited layout as DEF and routes only the nets that the edit listed. Every other net
# is held as special wiring, so that the router sees its wires as fixed and cannot move them. A
# kept net that gains pins keeps its wires, held the same way, and the router joins its new pins
# to a tap on its nearest wire. The routed nets are written for the splice into the edited layout.

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
set build $::env(FLOW_BUILD)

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
read_def $build/metal_edit.def
source $rc_script
set block [ord::get_db_block]

# Read the nets to route
set routed [dict create]
set branches [dict create]
set listing [open $build/metal_nets.txt]
while {[gets $listing line] >= 0} {
  set words [split $line]
  if {[lindex $words 0] eq "route"} {
    dict set routed [lindex $words 1] 1
  } elseif {[lindex $words 0] eq "branch"} {
    dict set branches [lindex $words 1] [lrange $words 2 end]
  }
}
close $listing

# Split each branched net's new pins off into a branch net of their own
# The branch net takes the net's new pins and a tap, a pin of its own on the piece of the net's wire
# that the branch ends on, or the net's nearest old pin. The net keeps its other pins and wires,
# so that nothing of it stands in the router's way as a stranger's shape.
set taps [dict create]
set pairs [dict create]
foreach name [dict keys $branches] {
  set words [dict get $branches $name]
  foreach {added target} $words {
    dict lappend pairs $name [list [lindex [split $added =] 1] {*}[split $target =]]
    if {[string match tap=* $target]} {
      dict lappend taps $name [lrange [split [lindex [split $target =] 1] ,] 1 end]
    }
  }
}

# Hold every net's wires but the tap pieces as special wiring, which the router cannot move
# Letting the router move nets that lie on the stage's layers left 3,900 violations, as it rerouted
# them from scratch.
proc hold_wires {net skip} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } elseif {[list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] ni $skip} {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

set held 0
set shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $routed $name]} {
    continue
  }
  incr shapes [hold_wires $net [expr {[dict exists $taps $name] ? [dict get $taps $name] : {}}]]
  $net setSpecial
  incr held
}
puts "Metal route: $held nets held with $shapes shapes, [dict size $routed] to route, [dict size $branches] to branch"

set tap_count 0
set listing [open $build/metal_branches.txt w]
foreach name [dict keys $branches] {
  set net [$block findNet $name]
  set branch [odb::dbNet_create $block metal_branch_[dict size $routed]]
  dict set routed [$branch getName] 1
  puts $listing "[$branch getName] $name"
  set done {}
  foreach pair [dict get $pairs $name] {
    lassign $pair added kind target
    lassign [split $added /] inst pin
    set iterm [[$block findInst $inst] findITerm $pin]
    $iterm disconnect
    $iterm connect $branch
    if {$kind eq "pin"} {
      lassign [split $target /] inst pin
      set iterm [[$block findInst $inst] findITerm $pin]
      if {[$iterm getNet] ne $branch} {
        $iterm disconnect
        $iterm connect $branch
      }
    } elseif {$target ni $done} {
      lappend done $target
      lassign [split $target ,] layer x1 y1 x2 y2
      set bterm [odb::dbBTerm_create $branch metal_tap_[incr tap_count]]
      $bterm setIoType INPUT
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {round($x1)}] [expr {round($y1)}] \
        [expr {round($x2)}] [expr {round($y2)}]
      $bpin setPlacementStatus FIRM
    }
  }
}
close $listing
puts "Metal route: $tap_count taps"

# Keep the routed nets off the tracks beside the clock wires
# Release 1.2's spacing rule (spare_route_spacing, a factor of each layer's spacing) stands around
# every held wire of a clock net as a routing obstruction that grows the wire by the rule's spacing
# less the layer's own, so that a routed net keeps the rule's spacing from the clock wires while it
# keeps only the layer's own from other wires. Vias are covered by the wires that they join.
set keepout_count 0
set tech [ord::get_db_tech]
regexp {M(\d+)-M(\d+)} $metal_layers -> route_low route_high
set factors [dict create]
foreach {range factor} $spare_route_spacing {
  regexp {M(\d+):M(\d+)} $range -> low high
  for {set level $low} {$level <= $high} {incr level} {
    dict set factors M$level [string trimleft $factor *]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      set name [$layer getName]
      if {![regexp {^M(\d+)$} $name -> level] || $level < $route_low || $level > $route_high
          || ![dict exists $factors $name]} {
        continue
      }
      set grow [expr {int(round(([dict get $factors $name] - 1) * [$layer getSpacing]))}]
      odb::dbObstruction_create $block $layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
      incr keepout_count
    }
  }
}
puts "Metal route: $keepout_count clock wire pieces kept clear under the spacing rule"

# Route the listed nets on the stage's layers, those routed in full under the stage's spacing rule
# A branch stays on default spacing, as the wires of the net that it joins do, since under the
# rule 7 of 163 taps had no access point.
set_routing_layers -signal $metal_layers -clock $metal_layers
if {[$block findNonDefaultRule $spare_route_rule] eq "NULL"} {
  create_ndr -name $spare_route_rule -spacing $spare_route_spacing
}
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {[regexp $metal_spaced_nets $name]} {
    assign_ndr -ndr $spare_route_rule -net $name
  } elseif {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Keep the long runs on the upper layers of the stage's range
# A net of the change whose pins span more than metal_long_run microns (half the perimeter of
# their box) routes on metal_long_layers, where the budget's wire delay holds: on M2 and M3 the
# wire has 42 to 44 ohm/um against 28 and 20 on M4 and M5, and the second approach's read path
# of bit 30 ran on M2 and M3 alone. The branches onto taps stay on the stage's range.
source $::env(FLOW_TOOL_OPTIONS)
set long_nets {}
foreach name [lsort [dict keys $routed]] {
  if {[string match metal_branch_* $name]} {
    continue
  }
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
  if {$span > $metal_long_run} {
    lappend long_nets $name
  }
}
route_nets_on_layers $long_nets $metal_long_layers
puts "Metal route: [llength $long_nets] nets longer than $metal_long_run um kept to $metal_long_layers"

global_route -verbose
detailed_route -output_drc $build/metal_route_drc.rpt -droute_end_iter $detail_iterations -verbose 1 -or_seed $metal_route_seed

# Route again the nets that the router's last violations name
# A net of the change that a violation names is routed again from scratch. In the first pass, up
# to metal_free_nets held signal nets that a violation names and whose wires lie on M1 and the
# stage's layers alone are freed too, since the router cannot move a held wire; freeing more, and
# in later passes, let the violations grow from pass to pass. The passes stop once the count of
# violations stops falling.
regexp {M(\d+)-M(\d+)} $metal_layers -> low high
proc within_layers {net high} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [[$box getTechLayer] getName]
      }
      foreach layer $layers {
        if {![regexp {^M(\d+)$} $layer -> level] || $level > $high} {
          return 0
        }
      }
    }
  }
  return 1
}

set branch_of [dict create]
set listing [open $build/metal_branches.txt]
while {[gets $listing line] >= 0} {
  dict set branch_of [lindex $line 0] [lindex $line 1]
}
close $listing

# Tell a violation that the split of a branched net makes from a real one
# A branch against its own net, and the minimum area or spacing of a branched net's held pieces,
# stand only in this session: the splice joins them.
proc real_violation {kind names} {
  global branch_of branches
  if {[llength $names] == 2} {
    lassign $names first second
    if {([dict exists $branch_of $first] && [dict get $branch_of $first] eq $second)
        || ([dict exists $branch_of $second] && [dict get $branch_of $second] eq $first)} {
      return 0
    }
  }
  foreach name $names {
    if {![dict exists $branches $name]} {
      return 1
    }
  }
  return 0
}

set last_real 0
for {set pass 1} {$pass <= $metal_repair_passes} {incr pass} {
  set report [open $build/metal_route_drc.rpt]
  set text [read $report]
  close $report
  set freed {}
  set ripped {}
  set real 0
  foreach {- kind sources} [regexp -all -inline {violation type: ([^\n]*)\n\tsrcs: ([^\n]*)} $text] {
    set names [lsort -unique [regexp -all -inline {net:\S+} $sources]]
    set names [lmap name $names {string range $name 4 end}]
    if {![real_violation $kind $names]} {
      continue
    }
    incr real
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || $name in $freed || $name in $ripped} {
        continue
      }
      if {![$net isSpecial]} {
        if {[dict exists $routed $name] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend ripped $name
        }
        continue
      }
      if {$pass > 1 || [llength $freed] >= $metal_free_nets || [$net getSigType] ne "SIGNAL"
          || [dict exists $branches $name] || ![within_layers $net $high]} {
        continue
      }
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      $net clearSpecial
      lappend freed $name
    }
  }
  puts "Metal route: repair pass $pass finds $real real violations, frees [llength $freed] held nets and routes\
    [llength $ripped] nets again"
  if {[llength $freed] + [llength $ripped] == 0 || ($pass > 1 && $real >= $last_real)} {
    break
  }
  set last_real $real
  global_route -verbose
  detailed_route -output_drc $build/metal_route_drc.rpt -droute_end_iter $detail_iterations -verbose 1 \
    -or_seed $metal_route_seed
}

write_def $build/metal_route.def
