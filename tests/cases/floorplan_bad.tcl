# Bad floorplan case

lassign $::env(FLOW_ARGS) floorplan_def placed_def chain_list bad_floorplan_def bad_placed_def bad_settings
source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl

# Write settings off the targets
set file [open $bad_settings w]
puts $file [read [set settings [open flow/$::env(FLOW_LEVEL).tcl]]]
close $settings
puts $file "set core_utilization 0.70"
puts $file "set die_aspect 1.5"
puts $file "set signal_layers M2-M7"
puts $file "set grid_pin_layer M7"
puts $file "set scan_chains 6"
puts $file "set die_size {100.0 50.0}"
close $file
puts "Wrote settings with utilization, aspect, outline, layers and chain count off their targets"

# Drop every other row from the floorplan
# With half the rows the floorplan's utilization doubles.
set source [open $floorplan_def]
set target [open $bad_floorplan_def w]
set row 0
while {[gets $source line] >= 0} {
  if {[string match "ROW *" $line] && [incr row] % 2 == 0} {
    continue
  }
  puts $target $line
}
close $source
close $target
puts "Dropped every other row of the floorplan"

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $placed_def
set db [ord::get_db]
set block [ord::get_db_block]

# Stretch the die
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [$die dy] / 4}]]
puts "Stretched the die by a quarter of its height"

# Move a DFI pin to the north edge
set bpin [lindex [[$block findBTerm {dfi_rddata[5]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set height [$box getDY]
set width [$box getDX]
set x [$box xMin]
set top [[$block getDieArea] yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [expr {$top - $height}] [expr {$x + $width}] $top
puts "Moved dfi_rddata\[5\] to the north edge"

# Swap two DFI pins along the edge
set first_pin [lindex [[$block findBTerm {dfi_rddata[20]}] getBPins] 0]
set second_pin [lindex [[$block findBTerm {dfi_rddata[21]}] getBPins] 0]
set first_box [lindex [$first_pin getBoxes] 0]
set second_box [lindex [$second_pin getBoxes] 0]
set first_shape [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_shape [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first_pin {*}$second_shape
odb::dbBox_create $second_pin {*}$first_shape
puts "Swapped the places of dfi_rddata\[20\] and dfi_rddata\[21\]"

# Put a pin on M7, above the partition's layers
set bpin [lindex [[$block findBTerm {line_data[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin [[$db getTech] findLayer M7] {*}$shape
puts "Moved line_data\[0\] to M7"

# Route the net of line_data[1] on M7, from its pin 2 um into the core
# A placed layout has no other wires, so the check sees this one alone among routed wires.
set bterm [$block findBTerm {line_data[1]}]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create [$bterm getNet]]
$encoder newPath [[$db getTech] findLayer M7] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y - 2 * [$block getDbUnitsPerMicron]}]
$encoder end
puts "Routed the net of line_data\[1\] on M7"

# Read the chain listing
set chains [dict create]
set file [open $chain_list]
while {[gets $file line] >= 0} {
  lassign [split $line " "] chain position clock name
  dict lappend chains $chain [list $clock $name]
}
close $file
set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [string map {\\ {}} [$inst getName]] $inst
}
proc flop {chain position} {
  global chains insts
  return [dict get $insts [lindex [dict get $chains $chain] $position 1]]
}

# Swap the scan inputs of flops in two domains
set first_chain 0
set second_chain [lindex [dict keys $chains] end]
set core_si [[flop $first_chain 10] findITerm SI]
set read_si [[flop $second_chain 10] findITerm SI]
set core_net [$core_si getNet]
set read_net [$read_si getNet]
$core_si disconnect
$read_si disconnect
$core_si connect $read_net
$read_si connect $core_net
puts "Swapped scan inputs between chains $first_chain and $second_chain"

# End two chains on synchronizers' first stages
# The first flop found whose data comes through a few cells from the given inputs takes the
# chain's scan output, and the rest of that chain is cut off: one chain ends on a stage behind
# the asynchronous reset rd_rst_n, another on a stage behind the timestamp's Gray copy.
proc from_inputs {net patterns depth} {
  foreach bterm [$net getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        return 1
      }
    }
  }
  set driver [$net getFirstOutput]
  if {$depth == 0 || $driver eq "NULL"} {
    return 0
  }
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [from_inputs [$input getNet] $patterns [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}
set ended [list $first_chain $second_chain]
foreach patterns {rd_rst_n ts_gray*} {
  set stage ""
  dict for {chain members} $chains {
    if {$chain in $ended} {
      continue
    }
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
      set inst [flop $chain $position]
      if {[from_inputs [[$inst findITerm D] getNet] $patterns 3]} {
        set stage [list $chain $position $inst]
        break
      }
    }
    if {$stage ne ""} {
      break
    }
  }
  if {$stage eq ""} {
    error "no synchronizer first stage behind $patterns found on a chain"
  }
  lassign $stage chain position inst
  [[flop $chain [expr {$position + 1}]] findITerm SI] disconnect
  set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
  $out_port disconnect
  $out_port connect [[$inst findITerm QN] getNet]
  lappend ended $chain
  puts "Ended chain $chain on [$inst getName], a first stage behind $patterns"
}

write_def $bad_placed_def
