# Clock arrival through the hierarchy

# Read a pin's rising clock arrival
# Each figure is the mean of early and late arrival, as the port budgets and the flat timing
# check count it.
proc clock_latency_at {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}
# Read a partition's insertion from its view
# A partition's registers take the clock at its pin plus the insertion that its view gives
# (min_clock_tree_path and max_clock_tree_path at the pin's slew). With the top's own registers
# they make the skew through the hierarchy.
proc view_insertion {master pin corner slew} {
  set file ""
  foreach abstract $::env(FLOW_ABSTRACTS) {
    if {[file tail $abstract] eq $master} {
      set file ${abstract}_$corner.lib
    }
  }
  if {$file eq ""} {
    return ""
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set paths {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $start]
    if {$start < 0 || $at < 0 || ($end > 0 && $at > $end)} {
      return ""
    }
    regexp -start $at {cell_rise\(([^)]+)\)[^v]*values\("([^"]+)"\)} $text -> template values
    set first [string first "index_1(\"" $text [string first "lu_table_template($template)" $text]]
    set index [split [string range $text [expr {$first + 9}] [expr {[string first "\")" $text $first] - 1}]] ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set low [lindex $index $i-1]
        set share [expr {($slew - $low) / ([lindex $index $i] - $low)}]
        set value [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
        break
      }
    }
    lappend paths $value
  }
  return $paths
}
# Average the top's own register arrivals at a corner
proc register_mean {clock corner} {
  global main_mode
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![[sta::sta_to_db_inst [$pin instance]] isBlock]} {
      set latency [clock_latency_at $pin $clock ${main_mode}_$corner]
      if {$latency ne ""} {
        lappend latencies $latency
      }
    }
  }
  if {[llength $latencies] == 0} {
    error "no register of the top takes $clock"
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# List the partitions' pins that take a clock
proc partition_clock_pins {clock} {
  global main_mode
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::find_pin [$iterm getName]]
      if {[sta::is_clock $pin] && [clock_latency_at $pin $clock ${main_mode}_SS] ne "" && \
          [view_insertion [[$inst getMaster] getName] [[$iterm getMTerm] getName] SS 0] ne ""} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Read when a partition's registers take the clock
# They take it at the pin plus the middle of the view's clock tree paths at the pin's slew.
proc partition_arrival {pin clock corner} {
  global main_mode
  set iterm [sta::sta_to_db_pin $pin]
  set paths [view_insertion [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] $corner \
    [get_property $pin slew_max]]
  return [expr {[clock_latency_at $pin $clock ${main_mode}_$corner] + ([lindex $paths 0] + [lindex $paths 1]) / 2}]
}

# Measure how far a partition's registers lead the top's mean arrival, at SS and at FF
proc partition_lead {pin clock targets} {
  return [lmap corner {SS FF} {expr {[dict get $targets $corner] - [partition_arrival $pin $clock $corner]}}]
}

# Find the delay buffers in front of a partition's clock pin, nearest the pin first
proc partition_pads {pin clock} {
  set pads {}
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ${clock}_partition_pad* [[$driver getInst] getName]]} {
      return $pads
    }
    lappend pads [$driver getInst]
    set iterm [lindex [lmap input [[$driver getInst] getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0]
  }
}

# Delay a partition's clock pin by buffers
# Each new buffer goes between the pin and the cell before it, is legalized, and takes the size
# that leaves the least delay still to add without overshooting by more than the tolerance. The
# delay is the growth of the partition's arrival at SS on estimated wires, which counts the
# slew that the last buffer gives the pin, and only the growth counts, so the wires' estimate
# error drops out. The buffers are the trees' own kind, so that the delay scales across corners
# as the trees do. Cells that are placed and should stay put must be locked by the caller.
proc pad_partition_pin {pin clock delay tolerance cells location} {
  estimate_parasitics -placement
  set start [partition_arrival $pin $clock SS]
  set left $delay
  set added 0
  while {$left > $tolerance && $added < 24} {
    set pad [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $pin] -location $location \
      -buffer_name ${clock}_partition_pad -net_name ${clock}_partition_pad]
    incr added
    set choice ""
    set least ""
    foreach cell $cells {
      replace_cell $pad $cell
      detailed_placement
      estimate_parasitics -placement
      set rest [expr {$delay - ([partition_arrival $pin $clock SS] - $start)}]
      if {$rest >= -$tolerance && ($choice eq "" || $rest < [lindex $choice 1])} {
        set choice [list $cell $rest]
      }
      if {$least eq "" || $rest > [lindex $least 1]} {
        set least [list $cell $rest]
      }
    }
    if {$choice eq ""} {
      set choice $least
    }
    replace_cell $pad [lindex $choice 0]
    detailed_placement
    [sta::sta_to_db_inst $pad] setDoNotTouch 1
    estimate_parasitics -placement
    set left [expr {$delay - ([partition_arrival $pin $clock SS] - $start)}]
    if {$left < -$tolerance} {
      break
    }
  }
  return $added
}

# Report insertion and skew at the register pins
# Clock gates are left out, as they are no sinks.
proc report_insertion {stage} {
  global clock_limits main_mode
  set_mode $main_mode
  set lines {}
  foreach clock [dict keys $clock_limits] {
    lassign [dict get $clock_limits $clock] insertion_limit skew_limit
    foreach corner {SS FF} {
      set scene ${main_mode}_$corner
      set latencies {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set outputs [get_pins -of_objects [$pin instance] -filter "direction == output"]
        if {1 in [lmap output $outputs {sta::is_clock $output}] || [[sta::sta_to_db_inst [$pin instance]] isBlock]} {
          continue
        }
        set latency [clock_latency_at $pin $clock $scene]
        if {$latency ne ""} {
          lappend latencies $latency
        }
      }
      set low [tcl::mathfunc::min {*}$latencies]
      set high [tcl::mathfunc::max {*}$latencies]
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      lappend lines [format "%-7s %-9s %-3s %5d pins  insertion %6.1f to %6.1f ps, mean %6.1f (limit %d)  skew %5.1f ps (limit %d)" \
        $stage $clock $corner [llength $latencies] $low $high $mean $insertion_limit [expr {$high - $low}] $skew_limit]
    }
  }
  foreach line $lines {
    puts $line
  }
  return $lines
}

# Report the clock pins of partitions and macros
# A partition's registers are counted at the middle of its view's clock tree paths.
proc report_macro_pins {stage} {
  global clock_limits main_mode hierarchy_skew
  set macros [lmap inst [[ord::get_db_block] getInsts] {expr {[$inst isBlock] ? $inst : [continue]}}]
  if {[llength $macros] == 0} {
    return {}
  }
  set_mode $main_mode
  set lines {}
  foreach clock [dict keys $clock_limits] {
    foreach corner {SS FF} {
      set scene ${main_mode}_$corner
      set registers {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set latency [clock_latency_at $pin $clock $scene]
        if {![[sta::sta_to_db_inst [$pin instance]] isBlock] && $latency ne ""} {
          lappend registers $latency
        }
      }
      set arrivals {}
      set inside {}
      set others {}
      foreach inst $macros {
        set arrival ""
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          set pin [sta::find_pin [$iterm getName]]
          set arrival [expr {[sta::is_clock $pin] ? [clock_latency_at $pin $clock $scene] : ""}]
          if {$arrival ne ""} {
            break
          }
        }
        if {$arrival eq ""} {
          continue
        }
        set slew [get_property $pin slew_max]
        set paths [view_insertion [[$inst getMaster] getName] [[$iterm getMTerm] getName] $corner $slew]
        if {$paths eq ""} {
          lappend others $arrival
        } else {
          lappend arrivals $arrival
          lappend inside [expr {$arrival + ([lindex $paths 0] + [lindex $paths 1]) / 2}]
        }
      }
      if {[llength $arrivals] > 0} {
        set all [concat $registers $inside]
        set low [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        lappend lines [format "%-7s %-9s %-3s %5d partition pins  arrival %6.1f to %6.1f ps, registers through the hierarchy %6.1f to %6.1f ps, skew %5.1f ps (limit %d)" \
          $stage $clock $corner [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $low $high [expr {$high - $low}] $hierarchy_skew]
      }
      if {[llength $others] > 0} {
        lappend lines [format "%-7s %-9s %-3s %5d macro pins      arrival %6.1f to %6.1f ps" \
          $stage $clock $corner [llength $others] [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others]]
      }
    }
  }
  foreach line $lines {
    puts $line
  }
  return $lines
}

