# Clock tree

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
source $::env(FLOW_TOOL_OPTIONS)
set build $::env(FLOW_BUILD)

# Read the placed design at both corners
# The trees are built in the functional mode alone, and the other modes join for the repairs.
read_db $build/place.odb
source flow/scenes.tcl
set modes $::env(FLOW_MODES)
set main_mode [lindex $modes 0]
set ::clock_tree_built 0
read_mode {*}[lrange $modes 0 1]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $barred_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Report insertion and skew at the register pins
# Each figure is the mean of early and late arrival at a rising-edge register, as the port budgets
# count it. Clock gates are left out, as they are no sinks.
proc clock_latency_at {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}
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
        if {1 in [lmap output $outputs {sta::is_clock $output}]} {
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

# Find a port's place just inside the core
proc inside_pin {bterm} {
  global core dbu
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin] + $dbu), [$core xMax] - $dbu)}]
  set y [expr {min(max([$pin yCenter], [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Move each root mux beside its clock pin behind a port buffer
# Placement puts the muxes where their scan and test inputs pull them, which left the read clock's
# mux by the north edge, a whole die height from its pin on the south edge. The tree starts at the
# mux, so the mux goes to the first row inside its pin, and a buffer at the pin drives it.
set stub_nets {}
set root_muxes {}
foreach port [dict keys $clock_roots] {
  set bterm [$block findBTerm $port]
  set muxes [lsort -unique [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]]
  if {[llength $muxes] != 1} {
    error "$port drives [llength $muxes] cells, where one root mux is expected"
  }
  set mux [lindex $muxes 0]
  lappend root_muxes $mux
  lassign [inside_pin $bterm] pin_x pin_y
  set width [[$mux getMaster] getWidth]
  set height [[$mux getMaster] getHeight]
  set x [expr {min(max(round($pin_x * $dbu) - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  switch [dict get $clock_roots $port] {
    north {set y [expr {[$core yMax] - $height}]}
    south {set y [$core yMin]}
    default {error "root mux of $port on an unknown edge"}
  }
  $mux setLocation $x $y
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $port_clock_buffer -net [[$bterm getNet] getName] \
    -location [list $pin_x $pin_y] -buffer_name ${port}_port -net_name ${port}_stub]]
  lappend stub_nets [$bterm getNet] [[$buffer getFirstOutput] getNet]
  puts [format "Root mux %s of %s moved to %.2f %.2f" [$mux getName] $port [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Split the scan clock halfway between the root muxes
# scan_clk feeds both muxes. A buffer at its pin drives a second one halfway between them, whose
# wires to the two are of one length, so that in shift both domains take the scan clock at once.
set bterm [$block findBTerm $scan_clock]
lassign [inside_pin $bterm] pin_x pin_y
set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $port_clock_buffer -net [[$bterm getNet] getName] \
  -location [list $pin_x $pin_y] -buffer_name ${scan_clock}_port -net_name ${scan_clock}_trunk]]
set trunk [[$buffer getFirstOutput] getNet]
set x 0.0
set y 0.0
foreach mux $root_muxes {
  set x [expr {$x + double([[$mux getBBox] xCenter]) / $dbu / [llength $root_muxes]}]
  set y [expr {$y + double([[$mux getBBox] yCenter]) / $dbu / [llength $root_muxes]}]
}
set split [sta::sta_to_db_inst [insert_buffer -buffer_cell $port_clock_buffer -net [$trunk getName] \
  -location [list $x $y] -buffer_name ${scan_clock}_split -net_name ${scan_clock}_roots]]
lappend stub_nets [$bterm getNet] $trunk [[$split getFirstOutput] getNet]
puts [format "Scan clock split at %.2f %.2f" $x $y]

# Buffer the inputs that placement left bare
# Placement buffers no input under case analysis, but scan_in switches in shift. The buffers are
# held, since setup repair in the functional mode, where scan_in is constant, takes them out.
set buffered 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set bare 0
  foreach pattern $bare_inputs {
    if {[string match $pattern $port]} {
      set bare 1
    }
  }
  if {[$bterm getIoType] ne "INPUT" || !$bare} {
    continue
  }
  regsub -all {[][]} $port {_} base
  set buffer [insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] -location [inside_pin $bterm] \
    -buffer_name ${base}_port -net_name ${base}_buffered]
  [sta::sta_to_db_inst $buffer] setDoNotTouch 1
  incr buffered
}
puts "Buffered $buffered bare inputs"

# Give asynchronous resets a branch of their own
# In shift the read side's reset synchronizer takes core_rst_n against the scan clock, and its
# removal check needs delay that the other 2,000 loads of the synchronous reset must not pay.
# Every asynchronous reset pin behind an input's buffers gets a buffer of its own beside it, on
# which hold repair can then add that delay.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set nets [list [$bterm getNet]]
  set pins {}
  set others 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] in $async_reset_pins} {
        lappend pins $iterm
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      } else {
        incr others
      }
    }
  }
  if {[llength $pins] == 0 || $others == 0} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    set x [expr {$x + double([[[$iterm getInst] getBBox] xCenter]) / $dbu / [llength $pins]}]
    set y [expr {$y + double([[[$iterm getInst] getBBox] yCenter]) / $dbu / [llength $pins]}]
  }
  set net [[lindex $pins 0] getNet]
  set loads [lmap iterm $pins {expr {[$iterm getNet] eq $net ? [sta::find_pin [$iterm getName]] : [error "asynchronous resets of [$bterm getName] lie on several nets"]}}]
  set buffer [insert_buffer -buffer_cell $port_buffer -load_pins $loads -location [list $x $y] \
    -buffer_name [$bterm getName]_async -net_name [$bterm getName]_async]
  [sta::sta_to_db_inst $buffer] setDoNotTouch 1
  puts "Gave [llength $pins] asynchronous reset pins of [$bterm getName] a branch of their own"
}
detailed_placement

# Estimate clock wires on the clock layers
# The platform's clock wire value reads more than twice the resistance of M5, where the trees run.
set_wire_rc -clock -layer $clock_wire_layer

# Build the trees
# Each tree starts at its root mux. The pin's net to the mux is a stub of one row and gets no
# buffers, which saved 45 ps of insertion. Every clock gate is a leaf with a tree of its own behind
# it, balanced against the free branches. The skew bound leaves half the domain's limit to routing
# and the corners, and the slew bound keeps the pins well inside the typical corner's limit.
set_cts_config -skip_nets [lmap net $stub_nets {$net getName}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr $clock_ndr {*}$tree_options
report_cts -out_file $build/cts.rpt

# Keep the trees as built
# Later repairs would otherwise size leaf buffers down for area.
set held 0
foreach cell [get_cells *] {
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {1 in [lmap output $outputs {sta::is_clock $output}]} {
    [sta::sta_to_db_inst $cell] setDoNotTouch 1
    incr held
  }
}
puts "Held $held cells of the clock networks"

estimate_parasitics -placement
set report [open $build/cts_clocks.rpt w]
puts $report [join [report_insertion tree] \n]

# Time ports against the trees in every mode
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  read_mode $mode $sdc
}
set_mode $main_mode
estimate_parasitics -placement

# Repair limits and setup
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin

# Repair hold in every mode at both corners
# The DFI inputs have no minimum input delay and are timed against the rd_clk pin, so each needs
# about the capture clock's insertion in delay. Delay cells do that with 40% fewer cells than
# buffers, so they are allowed here alone.
unset_dont_use $hold_delay_cells
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_delay_cells

# Legalize
detailed_placement
check_placement -verbose

# Report the trees after repair
estimate_parasitics -placement
puts $report [join [report_insertion repair] \n]
close $report

# Report timing in every scene
set report $build/cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock -digits 1 >> $report
foreach scene [sta::scenes] {
  puts "Setup and hold in [$scene name]:"
  report_checks -path_delay min_max -scenes [$scene name] -format end -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1

# Save
write_db $build/cts.odb
write_def $build/cts.def
