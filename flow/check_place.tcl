# Placement gate

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
set build $::env(FLOW_BUILD)
set database [expr {[info exists ::env(FLOW_FROM)] ? $::env(FLOW_FROM) : "$build/place.odb"}]
set failures {}

read_db $database
foreach lib $slow_libraries {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty $nldm_dir/$macro.lib
}
foreach abstract $::env(FLOW_ABSTRACTS) {
  read_liberty ${abstract}_SS.lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check_place: $database"

# Read the mode's constraints and catch lines that match nothing
# Every warning that a command printed is kept, because the timer only warns about an empty
# object list and goes on. A session reads one mode, since constraints can't be cleared.
set sdc $::env(FLOW_CHECK_SDC)
if {[file exists $sdc]} {
  sta::redirect_string_begin
  read_sdc $sdc
  if {[info exists ::env(FLOW_CHECK_EXTRA_SDC)]} {
    source $::env(FLOW_CHECK_EXTRA_SDC)
  }
  set messages [sta::redirect_string_end]
  set empty [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing)} $messages]
  puts [format "  %-28s %d constraint warnings" [file tail $sdc] $empty]
  if {$empty > 0} {
    puts $messages
    lappend failures "$sdc has $empty constraints that match nothing"
  }

  # Report endpoints that no clock or exception reaches
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set messages [sta::redirect_string_end]
  set unconstrained [regexp -all -line {^\s*\S+/\S+\s*$} $messages]
  puts [format "  %-28s %d unconstrained endpoints or unclocked registers" [file tail $sdc] $unconstrained]
  if {[string trim $messages] ne ""} {
    puts [string range $messages 0 2000]
    lappend failures "$sdc leaves endpoints unconstrained or registers unclocked"
  }
} else {
  lappend failures "no constraints $sdc"
}

# Check macro legality
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM LOCKED COVER}} {
    lappend failures "macro $name is $status"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}
puts [format "  %-28s %d macros" "macros" [llength $boxes]]

# Check that every supply pin is connected
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "  open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts [format "  %-28s %d supply pins without a supply net" "supplies" $open_supplies]
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins are not connected"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend failures "no supply net $net_name"
  }
}

# Check standard cell legality
if {[catch {check_placement} message]} {
  lappend failures "check_placement: $message"
}

foreach failure $failures {
  puts "check_place: FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "check_place: FAIL ([llength $failures] problems)"
  exit 1
}
puts "check_place: PASS"
