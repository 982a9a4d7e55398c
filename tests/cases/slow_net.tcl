# Slowed or missing net case

lassign $argv views bad_views instance pin factor
file mkdir $bad_views
file copy -force $views/netlist.v $bad_views/netlist.v

# Find the instance's index in the name map
set source [open $views/parasitics.spef]
set index ""
while {[gets $source line] >= 0} {
  if {[regexp {^\*D_NET} $line]} {
    break
  }
  if {[regexp {^(\*\d+) (\S+)$} $line -> key name] && [string map {\\ {}} $name] eq $instance} {
    set index $key
  }
}
close $source
set names [expr {$index eq "" ? [list $instance] : [list $instance $index]}]

# Scale every capacitance of the net that reaches the pin, or drop the net
# A net is held back until its end, and its capacitances are scaled when one of its connections
# is the instance's pin, or the port of that name where the instance is given as "port". The
# factor "drop" leaves the whole net out.
set source [open $views/parasitics.spef]
set target [open $bad_views/parasitics.spef w]
set held {}
set slowed 0
while {[gets $source line] >= 0} {
  if {[regexp {^\*D_NET} $line]} {
    set held [list $line]
    continue
  }
  if {[llength $held] == 0} {
    puts $target $line
    continue
  }
  lappend held $line
  if {$line ne "*END"} {
    continue
  }
  set hit 0
  foreach held_line $held {
    if {$instance eq "port" && [string first "*P $pin " $held_line] == 0} {
      set hit 1
    }
    foreach name $names {
      if {[string first "*I $name:$pin " $held_line] == 0} {
        set hit 1
      }
    }
  }
  set section ""
  if {$hit && $factor eq "drop"} {
    set held {}
  }
  foreach held_line $held {
    if {[regexp {^\*(CONN|CAP|RES|END)} $held_line -> section]} {
      puts $target $held_line
    } elseif {$hit && $section eq "CAP" && [regexp {^(.*\s)(\S+)$} $held_line -> head value]} {
      puts $target "$head[expr {$value * $factor}]"
    } else {
      puts $target $held_line
    }
  }
  incr slowed $hit
  set held {}
}
close $source
close $target
if {$slowed != 1} {
  error "found $slowed nets on $instance:$pin, one expected"
}

# Name the views as the case's own
set file [open $bad_views/source.tcl w]
puts $file [list set view_def "$views, changed at the net on $instance/$pin"]
set change [expr {$factor eq "drop" ? "that net left out" : "capacitance of that net times $factor"}]
puts $file [list set view_parasitics $change]
close $file
puts "Wrote $bad_views from $views, $change"
