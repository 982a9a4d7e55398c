# Timing sessions across the levels

# Read the words of the check
# Each word is KEY=VALUE. The views folders are written by scripts/write_views.tcl, and a
# KEY_spef_CORNER word puts a given parasitics file in place of the views' own.
set options [dict create]
foreach word $::env(FLOW_ARGS) {
  if {![regexp {^([A-Za-z_]+)=(.*)$} $word -> key value]} {
    error "argument $word is not KEY=VALUE"
  }
  dict set options $key $value
}
proc option {key {default ""}} {
  global options
  if {[dict exists $options $key]} {
    return [dict get $options $key]
  }
  if {$default ne ""} {
    return $default
  }
  error "argument $key= is missing"
}
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Name the parasitics of a level at a corner
proc level_parasitics {level corner} {
  set views [option ${level}_views]
  set given [option ${level}_spef_$corner none]
  if {$given ne "none"} {
    return [list $given "given"]
  }
  source $views/source.tcl
  return [list $views/parasitics.spef $view_parasitics]
}

# Describe the database that each level comes from
# The lines are printed and returned, and the last one says whether every level was routed.
proc describe_levels {corners} {
  set levels [expr {[option level] eq "drb_top" ? {drb_top drb_subch} : {drb_subch}}]
  set lines {}
  set routed 1
  foreach level $levels {
    set views [option ${level}_views]
    if {![file exists $views/source.tcl]} {
      error "no views of $level in $views"
    }
    source $views/source.tcl
    lappend lines "Database of $level: $view_def"
    foreach corner $corners {
      lassign [level_parasitics $level $corner] file kind
      lappend lines "Parasitics of $level at $corner: $file ($kind)"
      if {$kind eq "estimated from the placement"} {
        set routed 0
      }
    }
  }
  lappend lines [expr {$routed ? "Every level is routed, with extracted or given parasitics." : \
    "Some level is only placed, so its wires are estimates and the figures are not those of the routed design."}]
  foreach line $lines {
    puts $line
  }
  return $lines
}

# Run one session a corner or mode
# The libraries of one corner are read in a session of their own, as sign-off reads them,
# since the fast and slow views of some cells differ in their arcs. Each session runs this
# script again under the same program and prints its results on lines that begin with ROW.
proc run_sessions {script sessions folder} {
  global threads
  file mkdir $folder
  set rows {}
  set failed {}
  foreach session $sessions {
    set log $folder/[join $session _].log
    puts "Running session $session, log $log"
    set start [clock milliseconds]
    set ::env(DRB_SESSION) $session
    set status [catch {exec [info nameofexecutable] -exit -no_splash -threads $threads $script >& $log}]
    unset ::env(DRB_SESSION)
    set file [open $log]
    set found 0
    while {[gets $file line] >= 0} {
      if {[string match "ROW *" $line]} {
        lappend rows [lrange $line 1 end]
        incr found
      } elseif {[regexp {^(Error|\[ERROR)} $line]} {
        puts "  $line"
      }
    }
    close $file
    puts [format "  %s in %.0f s, %d results" [expr {$status ? "failed" : "done"}] \
      [expr {([clock milliseconds] - $start) / 1000.0}] $found]
    if {$status || $found == 0} {
      lappend failed $session
    }
  }
  return [list $rows $failed]
}

# Read the ports and instance pins that a parasitics file connects
# Names may stand in the file's name map under an index, and with escapes.
proc spef_connections {file instances} {
  set entries [dict create]
  set index [dict create]
  set source [open $file]
  while {[gets $source line] >= 0} {
    if {[string match {\*I *} $line]} {
      if {[regexp {^\*I (\S+):(\S+) } $line -> instance pin]} {
        if {[dict exists $index $instance]} {
          set instance [dict get $index $instance]
        }
        if {$instance in $instances} {
          dict set entries "$instance:[string map {\\ {}} $pin]" 1
        }
      }
    } elseif {[regexp {^\*P (\S+) } $line -> port]} {
      dict set entries [string map {\\ {}} $port] 1
    } elseif {[regexp {^(\*\d+) (\S+)$} $line -> key name]} {
      dict set index $key [string map {\\ {}} $name]
    }
  }
  close $source
  return $entries
}

# Read the netlists and parasitics of every level
# At the top each partition instance takes the partition's netlist and its parasitics under the
# instance's path.
proc read_levels {corner} {
  global nldm_dir
  set level [option level]
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  if {$level eq "drb_top"} {
    foreach macro {fakeram_256x128 fakeram7_256x32} {
      read_liberty $nldm_dir/$macro.lib
    }
    read_verilog [option drb_subch_views]/netlist.v
  }
  read_verilog [option ${level}_views]/netlist.v
  link_design $level

  lassign [level_parasitics $level $corner] file kind
  puts "Reading $file for $level ($kind)"
  read_spef $file
  if {$level eq "drb_top"} {
    lassign [level_parasitics drb_subch $corner] file kind
    foreach instance [get_cells -filter "ref_name == drb_subch" *] {
      puts "Reading $file for [get_full_name $instance] ($kind)"
      read_spef -path [get_full_name $instance] $file
    }
  }

  # Check that both sides of every partition pin have their net
  # The timer takes a net that is missing on one side of a partition pin for annotated, with the
  # other side's wire alone, so each file's connections are read here.
  if {$level eq "drb_top"} {
    set instances [lmap instance [get_cells -filter "ref_name == drb_subch" *] {get_full_name $instance}]
    lassign [level_parasitics drb_top $corner] top_file
    lassign [level_parasitics drb_subch $corner] partition_file
    set top_entries [spef_connections $top_file $instances]
    set partition_entries [spef_connections $partition_file {}]
    set missing {}
    set pins 0
    foreach instance $instances {
      foreach pin [get_pins -of_objects [get_cells $instance]] {
        if {[get_nets -quiet -of_objects $pin] eq ""} {
          continue
        }
        incr pins
        set port [get_property $pin name]
        if {![dict exists $top_entries "$instance:$port"]} {
          lappend missing "$instance:$port in $top_file"
        }
        if {![dict exists $partition_entries $port]} {
          lappend missing "port $port in $partition_file"
        }
      }
    }
    puts "Partition pins: $pins connected, [llength $missing] without their net in a parasitics file"
    if {[llength $missing]} {
      error "partition pins without their net: [lrange $missing 0 9]"
    }
  }

  # Stop on parasitics that do not join across the partition pins
  # A driver without parasitics is allowed only where its net has no load, such as a full
  # adder's unused carry or an unread input, or where it is a tie cell.
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] || \
      ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "unreadable annotation report: $report"
  }
  set section ""
  set loaded {}
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
      continue
    }
    if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {[get_pins -quiet $name] ne "" && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$driver eq "" || $net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  puts "Parasitics: $unannotated drivers without parasitics, [llength $loaded] of them loaded (tie cells aside), $partial partly annotated"
  if {$partial > 0 || [llength $loaded] > 0} {
    error "parasitics missing on loaded nets: $partial partly annotated drivers, unannotated [lrange $loaded 0 9]"
  }
}

# Find out whether the clock trees are built
# Before the tree a clock net drives thousands of register clock pins, and its propagated
# latency would be meaningless. The checks then use ideal clocks and say so.
set clock_fanout_limit 64
proc clock_tree_state {} {
  global clock_fanout_limit
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict incr sinks [get_full_name $net]
    }
  }
  set widest ""
  set most 0
  dict for {net count} $sinks {
    if {$count > $most} {
      set widest $net
      set most $count
    }
  }
  return [list [expr {$most > 0 && $most <= $clock_fanout_limit}] $widest $most]
}

# Read a clock pin's rising clock arrival, early and late
# The timer's own report is read, because a pin's arrival property also counts data that
# reaches the pin through a clock multiplexer.
proc clock_arrival {pin {clock ""}} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} [string trim $line] -> name early late] && \
        ($clock eq "" || $name eq $clock)} {
      return [list $early $late]
    }
  }
  error "no rising clock arrival at [get_full_name $pin]: $text"
}
