# Scan stitching by location

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clock domain of every register
set register_domain [dict create]
foreach clock $scan_clocks {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $register_domain $name] && [dict get $register_domain $name] ne $clock} {
      error "register $name is clocked by [dict get $register_domain $name] and $clock"
    }
    dict set register_domain $name $clock
  }
}

# Collect scan flops by domain
set domain_flops [dict create]
foreach clock $scan_clocks {
  dict set domain_flops $clock {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  if {[string match SDFL* $master]} {
    error "falling-edge scan flop [$inst getName] needs a place ahead of the rising-edge flops"
  }
  set name [$inst getName]
  if {![dict exists $register_domain $name]} {
    error "scan flop $name has no clock of $scan_clocks"
  }
  dict lappend domain_flops [dict get $register_domain $name] $inst
}

# Find the sources of each net
# A net's sources are the clock domains of the registers and the crossing inputs that reach it
# through logic. They are found once a net and remembered.
set net_sources [dict create]
proc sources_of {net} {
  global net_sources register_domain crossing_inputs
  set key [$net getName]
  if {[dict exists $net_sources $key]} {
    return [dict get $net_sources $key]
  }
  dict set net_sources $key {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    foreach pattern $crossing_inputs {
      if {[string match $pattern [$bterm getName]]} {
        lappend found crossing
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $register_domain $name]} {
      lappend found [dict get $register_domain $name]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[sources_of [$input getNet]]
      }
    }
  }
  set found [lsort -unique $found]
  dict set net_sources $key $found
  return $found
}

# Mark the first stages of synchronizers
# A flop whose data comes from another domain or a crossing input must not end a chain, where
# the scan output would load it.
set first_stages [dict create]
dict for {clock flops} $domain_flops {
  foreach inst $flops {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
      continue
    }
    foreach source [sources_of $data] {
      if {$source ne $clock} {
        dict set first_stages [$inst getName] 1
      }
    }
  }
}

# Share the chains between domains
# Each domain gets chains in proportion to its flops, at least one, by the largest remainder.
set total 0
dict for {clock flops} $domain_flops {
  incr total [llength $flops]
}
set chain_count [dict create]
set remainder [dict create]
set assigned 0
foreach clock $scan_clocks {
  set quota [expr {double($scan_chains) * [llength [dict get $domain_flops $clock]] / $total}]
  set count [expr {max(1, int(floor($quota)))}]
  dict set chain_count $clock $count
  dict set remainder $clock [expr {$quota - $count}]
  incr assigned $count
}
while {$assigned < $scan_chains} {
  set best [lindex [lsort -real -decreasing -stride 2 -index 1 $remainder] 0]
  dict incr chain_count $best
  dict set remainder $best [expr {[dict get $remainder $best] - 1}]
  incr assigned
}
while {$assigned > $scan_chains} {
  set best [lindex [lsort -real -increasing -stride 2 -index 1 $remainder] 0]
  if {[dict get $chain_count $best] > 1} {
    dict incr chain_count $best -1
    incr assigned -1
  }
  dict set remainder $best [expr {[dict get $remainder $best] + 1}]
}

# Read a flop's place as seen from the scan ports' edge
# The chains are laid out for ports on the north edge. For ports on the east edge the two axes
# change places, so the same snakes end near the east edge.
if {![info exists scan_port_edge]} {
  set scan_port_edge north
}
if {$scan_port_edge ni {north east}} {
  error "scan ports on the $scan_port_edge edge are not supported"
}
proc scan_location {inst} {
  global scan_port_edge
  lassign [$inst getLocation] x y
  if {$scan_port_edge eq "east"} {
    return [list $y $x]
  }
  return [list $x $y]
}

# Order flops along a snake through bands
proc snake {flops band_height northward} {
  global dbu
  set keyed {}
  foreach inst $flops {
    lassign [scan_location $inst] x y
    set band [expr {int(floor(double($y) / $dbu / $band_height))}]
    lappend keyed [list $band $x $inst]
  }
  set bands [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  if {!$northward} {
    set bands [lreverse $bands]
  }
  set ordered {}
  set eastward 1
  foreach band $bands {
    set row [lsearch -all -inline -index 0 -integer $keyed $band]
    set row [lsort -integer -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $row]
    foreach item $row {
      lappend ordered [lindex $item 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

# Cut each domain into strips and chain each strip
# Flops are cut by x into strips of equal count. A chain runs south down the west half of its
# strip and back north up the east half, so both ends lie near the north edge's scan pins (with
# the axes exchanged, west along the south half and back east, for the east edge).
set chains {}
set band_height 2.16
foreach clock $scan_clocks {
  set flops [lsort -command {apply {{a b} {
    lassign [scan_location $a] xa ya
    lassign [scan_location $b] xb yb
    expr {$xa != $xb ? $xa - $xb : $ya - $yb}
  }}} [dict get $domain_flops $clock]]
  set count [dict get $chain_count $clock]
  set size [llength $flops]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $size / $count}]
    set last [expr {($strip + 1) * $size / $count - 1}]
    set members [lrange $flops $first $last]
    set half [expr {([llength $members] + 1) / 2}]
    set order [concat [snake [lrange $members 0 $half-1] $band_height 0] \
                      [snake [lrange $members $half end] $band_height 1]]

    # Keep a first stage off the end of the chain
    set end [expr {[llength $order] - 1}]
    if {[dict exists $first_stages [[lindex $order $end] getName]]} {
      for {set i [expr {$end - 1}]} {$i >= 0} {incr i -1} {
        if {![dict exists $first_stages [[lindex $order $i] getName]]} {
          set moved [lindex $order $i]
          set order [lreplace $order $i $i]
          lappend order $moved
          break
        }
      }
    }
    lappend chains [list $clock $order]
  }
}

# Connect a pin to a net, leaving its old net
proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Give a flop's QN a net if it has none
proc output_net {inst} {
  global block
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

# Stitch the chains to the scan ports
# The scan outputs come out of synthesis as tied-off ports, and their tie cells go here.
set report [open $::env(FLOW_BUILD)/scan_chains.rpt w]
set listing [open $::env(FLOW_BUILD)/scan_chains.txt w]
puts $report [format "%-5s %-10s %6s %-14s %-14s %s" chain domain length scan_in scan_out last_flop]
set index 0
foreach chain $chains {
  lassign $chain clock order
  set in_port [$block findBTerm "$scan_in_port\[$index\]"]
  set out_port [$block findBTerm "$scan_out_port\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan ports of chain $index are missing"
  }
  set net [$in_port getNet]
  set position 0
  foreach inst $order {
    attach [$inst findITerm SI] $net
    set net [output_net $inst]
    puts $listing "$index $position $clock [string map {\\ {}} [$inst getName]]"
    incr position
  }

  set tied [$out_port getNet]
  $out_port disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $out_port connect $net

  puts $report [format "%-5d %-10s %6d %-14s %-14s %s" $index $clock [llength $order] \
    [$in_port getName] [$out_port getName] [string map {\\ {}} [[lindex $order end] getName]]]
  puts "Chain $index: $clock, [llength $order] flops"
  incr index
}
close $listing
close $report
