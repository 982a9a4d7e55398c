# Hand-off constraints

lassign $::env(FLOW_ARGS) layout parasitics views work action
source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
set modes $::env(FLOW_MODES)
set helper /opt/signoff/sdc.tcl
file mkdir $views $work
if {$action ni {write check}} {
  error "the last word must be write or check, not '$action'"
}
puts "Flattening the constraints of $design_top from $layout with $parasitics ($action)"

# Read the routed layout at both corners
# The scenes and parasitics stand before the constraints are read, so that the port budgets count
# from registers found on the extracted wires, as in a sign-off session. Sign-off times one corner
# a session and may find another register at each, but one file serves both corners here, so the
# reference is the register nearest the mean arrival at SS and FF together.
read_db $layout
source flow/scenes.tcl
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  set_mode $mode
  foreach corner {SS FF} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $scene_libraries $corner]
  }
}
source $rc_script
read_spef $parasitics

# Copy a constraints file with every sourced file in its place
# The sign-off helper, which finds the port budgets' reference registers on the layout, gives
# way to a table of the registers that it finds here.
proc flatten {file indent references} {
  global helper
  set text "$indent# From $file\n"
  set channel [open $file]
  foreach line [split [string trimright [read $channel] "\n"] "\n"] {
    if {[regexp {^(\s*)source\s+(\S+)\s*$} $line -> inner path]} {
      if {![string match "*\n\n" $text]} {
        append text "\n"
      }
      if {$path eq $helper} {
        append text [indent_lines $references "$indent$inner"]
      } elseif {[file exists $path] && [file pathtype $path] eq "relative"} {
        append text [flatten $path "$indent$inner" $references]
      } else {
        error "$file sources $path, which is neither the sign-off helper nor a project file"
      }
    } elseif {$line eq ""} {
      append text "\n"
    } else {
      append text "$indent$line\n"
    }
  }
  close $channel
  return $text
}

proc indent_lines {text indent} {
  set lines [lmap line [split [string trimright $text "\n"] "\n"] {expr {$line eq "" ? "" : "$indent$line"}}]
  return "[join $lines "\n"]\n"
}

# Escape a pin name for get_pins
proc pin_pattern {name} {
  string map {\[ \\[ \] \\] * \\* ? \\?} $name
}

# Write each mode flat, then read it back
# The check writes the constraints of both files as the timer holds them, and they must agree
# line for line.
set failed 0
foreach {mode sdc} $modes {
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]

  set flat $views/${design_top}_$mode.sdc
  if {$action eq "write"} {
    # Find the reference register of every clock
    set table {}
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      set found [at_mean_arrival $clock]
      set index [lsearch -exact $found -reference_pin]
      if {$index >= 0} {
        set pin [get_full_name [lindex $found $index+1]]
        append table "    $clock {[pin_pattern $pin]}\n"
        puts "Port budgets of $mode on $clock count from $pin"
      } else {
        puts "Port budgets of $mode on $clock count from the clock edge, since no register takes it"
      }
    }
    set references "# Name the port budgets' reference registers\n"
    append references "# Each port budget counts from the register nearest the mean clock arrival at SS and FF,\n"
    append references "# as found on the routed layout of these views.\n"
    append references "proc at_mean_arrival {clock} {\n"
    append references "  set references {\n$table  }\n"
    append references "  if {!\[dict exists \$references \$clock\]} {\n"
    append references "    return \[list -clock \$clock\]\n"
    append references "  }\n"
    append references "  list -clock \$clock -reference_pin \[get_pins \[dict get \$references \$clock\]\]\n"
    append references "}\n"

    set channel [open $flat w]
    puts $channel "# $design_top constraints, $mode mode, for hand-off"
    puts $channel "# Written by make handoff (scripts/handoff_sdc.tcl) from $sdc and every file that"
    puts $channel "# it sources, on the layout $layout. Edit the sources, not this file."
    puts $channel ""
    puts -nonewline $channel [flatten $sdc "" $references]
    puts $channel ""
    puts $channel "# Propagate the clocks of the built trees"
    puts $channel "set_propagated_clock \[all_clocks\]"
    close $channel
    puts "Wrote $flat"
  }

  read_sdc -mode ${mode}_handoff $flat
  write_sdc -mode $mode -digits 6 $work/${mode}_signoff.sdc
  write_sdc -mode ${mode}_handoff -digits 6 $work/${mode}_handoff.sdc
  set lines {}
  foreach file [list $work/${mode}_signoff.sdc $work/${mode}_handoff.sdc] {
    set channel [open $file]
    lappend lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^#|^$}]
    close $channel
  }
  lassign $lines signoff handoff
  if {$signoff ne $handoff} {
    catch {exec diff $work/${mode}_signoff.sdc $work/${mode}_handoff.sdc > $work/${mode}.diff}
    puts "FAIL  $mode: the flat constraints differ from the sign-off constraints, see $work/${mode}.diff"
    incr failed
  } else {
    puts "PASS  $mode: the flat constraints equal the sign-off constraints ([llength $signoff] lines as read)"
  }
}

if {$failed} {
  puts "HANDOFF SDC FAIL ($failed of [expr {[llength $modes] / 2}] modes)"
  exit 1
}
puts "HANDOFF SDC PASS"
