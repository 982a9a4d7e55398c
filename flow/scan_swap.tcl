# Scan flop swap

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL).tcl
set build $::env(FLOW_BUILD)

read_db $build/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Replace each flop by its scan twin
# DFFHQN and SDFH store the same value and drive the same QN, so the data pins move across
# unchanged. The scan input stays open until stitching, and every scan enable joins scan_en.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx([0-9])_ASAP7_75t_(R|L|SL)$} $old_master -> edge size vt]} {
    continue
  }
  set new_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$new_master eq "NULL"} {
    error "no scan twin for $old_master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# Confirm no plain flop is left but the reset synchronizers
set plain 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF(H|L)Q} $master]} {
    incr plain
  } elseif {[regexp {^DFFASRHQN} $master]} {
    incr kept
  }
}
puts "Swapped $swapped flops to scan flops, $kept asynchronous-reset flops stay off the chains"
if {$plain > 0} {
  error "$plain flops without a scan twin are left"
}

# Save
write_db $build/scan.odb
write_def $build/scan.def
