# Targets outside sign-off

source flow/platform.tcl
source scripts/timing_levels.tcl
set level [option level]
source flow/$level.tcl
puts "Checking the targets of $level on [option def]"

set results {}
proc result {state item text} {
  global results
  lappend results [list $state $item $text]
  puts [format "%-5s %-22s %s" $state $item $text]
}

# Read kit, abstracts and layout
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
foreach lib $slow_libraries {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty $nldm_dir/$macro.lib
}
foreach abstract $::env(FLOW_ABSTRACTS) {
  read_liberty ${abstract}_SS.lib
}
read_def [option def]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Count cells by threshold voltage
# Taps, fillers, macros and partitions are left out.
set vt_count [dict create R 0 L 0 SL 0]
set other 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$inst isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  } else {
    incr other
  }
}
set cells [expr {[dict get $vt_count R] + [dict get $vt_count L] + [dict get $vt_count SL] + $other}]
set slvt_share [expr {$cells ? 100.0 * [dict get $vt_count SL] / $cells : 100.0}]
result [expr {$cells > 0 && $other == 0 && $slvt_share <= 25.0 ? "PASS" : "FAIL"}] vt/slvt_share \
  [format "%.1f%% SLVT of %d cells (RVT %d, LVT %d, SLVT %d, unknown %d), limit 25%%" $slvt_share $cells \
    [dict get $vt_count R] [dict get $vt_count L] [dict get $vt_count SL] $other]

# Measure utilization
# The partition's 58% holds at the floorplan, with the scan flops in and before placement adds
# buffers, so it is read from the floorplan's DEF as text: rows give the core, components their
# masters. The top's outline is frozen, its bands and macros fill it, and it has no utilization target.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
result INFO utilization/stage [format "%.1f%% of the core outside macros and partitions" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
if {$level eq "drb_subch"} {
  set db [ord::get_db]
  set site [[lindex [$db getLibs] 0] findSite $site_name]
  set row_area 0.0
  set floorplan_area 0.0
  set section ""
  set file [open [option floorplan_def]]
  while {[gets $file line] >= 0} {
    if {[regexp {^ROW \S+ \S+ \S+ \S+ \S+ DO (\d+) BY (\d+) STEP} $line -> columns rows]} {
      set row_area [expr {$row_area + $columns * $rows * [$site getWidth] * [$site getHeight] / $dbu / $dbu}]
    } elseif {[regexp {^COMPONENTS} $line]} {
      set section components
    } elseif {[regexp {^END COMPONENTS} $line]} {
      set section ""
    } elseif {$section eq "components" && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        error "unknown master $name in [option floorplan_def]"
      }
      if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        set floorplan_area [expr {$floorplan_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
      }
    }
  }
  close $file
  set utilization [expr {$row_area > 0 ? 100.0 * $floorplan_area / $row_area : 0.0}]
  result [expr {$row_area > 0 && abs($utilization - 58.0) <= 2.0 ? "PASS" : "FAIL"}] utilization/floorplan \
    [format "%.1f%% at the floorplan (%s), target 58%% +-2" $utilization [option floorplan_def]]
} else {
  result SKIP utilization/floorplan "the top's outline is frozen and filled by its bands and macros, and has no utilization target"
}

# Read constraints and parasitics
# Insertion and skew are targets at SS, so one corner is read.
read_sdc sdc/${level}_func.sdc
read_spef [option spef]
puts "Parasitics read from [option spef]"
lassign [clock_tree_state] built widest most
if {$built} {
  set_propagated_clock [all_clocks]
}

# Measure insertion and skew in each domain
# Each clock port's registers at this level are its domain, memories and partition views left
# out. Insertion is the latest arrival, skew the spread of arrivals taken midway between early
# and late. The partition's whole insertion is held to the core clock's 600 ps here, and to its
# share of it by the tree settings.
set domains [dict create core_clk {600 80} rd_clk {350 80} rd_clk0 {350 80} rd_clk1 {350 80} \
  rd_clk2 {350 80} rd_clk3 {350 80} fab_clk {0 80}]
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  if {![dict exists $domains $clock]} {
    continue
  }
  lassign [dict get $domains $clock] insertion_limit skew_limit
  set lates {}
  set mids {}
  set named {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lassign [clock_arrival $pin $clock] early late
    lappend lates $late
    lappend mids [expr {($early + $late) / 2.0}]
    lappend named [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
  }
  if {[llength $lates] == 0} {
    result SKIP clock/$clock "no registers of this clock at this level"
    continue
  }
  if {!$built} {
    result FAIL clock/$clock "no clock tree in this layout ($widest drives $most clock pins), insertion and skew not measured"
    continue
  }
  set insertion [tcl::mathfunc::max {*}$lates]
  set skew [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
  set passed [expr {($insertion_limit == 0 || $insertion <= $insertion_limit) && $skew <= $skew_limit}]
  result [expr {$passed ? "PASS" : "FAIL"}] clock/$clock [format "%d registers, insertion %.1f ps (limit %s), skew %.1f ps (limit %d)" \
    [llength $lates] $insertion [expr {$insertion_limit ? $insertion_limit : "none"}] $skew $skew_limit]
  # Name the registers at both ends of the spread
  set order [lsort -real -index 0 $named]
  foreach {end entries} [list earliest [lrange $order 0 2] latest [lreverse [lrange $order end-2 end]]] {
    puts [format "      %s: %s" $end [join [lmap entry $entries {format "%s %.1f ps" [lindex $entry 1] [lindex $entry 0]}] ", "]]
  }
}

# Name the targets checked elsewhere
result SKIP depth/accept_to_credit "four cycles or fewer, a testbench matter (credit timing against the reference model)"
result SKIP depth/release_to_port "four cycles or fewer, a testbench matter (release cycles against the reference model)"
result SKIP ir/split "1.0% in the partition and 2.0% in the top, judged by sign-off's static IR drop check on each level's limits"
result SKIP gray_buses "spread and delay, judged by the Gray bus table on the flat hierarchy"
result SKIP clock/hierarchy "core_clk skew of 100 ps across the levels, judged by the flat timing check"

# Give the verdict
set failures [llength [lsearch -all -index 0 $results FAIL]]
puts [format "%d passed, %d failed, %d skipped, %d for information" [llength [lsearch -all -index 0 $results PASS]] \
  $failures [llength [lsearch -all -index 0 $results SKIP]] [llength [lsearch -all -index 0 $results INFO]]]
if {$failures} {
  puts "TARGETS FAIL"
  exit 1
}
puts "TARGETS PASS"
