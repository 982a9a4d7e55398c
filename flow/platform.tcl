# ASAP7 kit files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set nldm_dir $platform_dir/lib/NLDM
set vt_flavors {RVT LVT SLVT}

# List cell libraries by corner
proc corner_libraries {corner} {
  global nldm_dir vt_flavors
  set files {}
  foreach vt $vt_flavors {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $nldm_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
      if {[llength $found] != 1} {
        error "expected one $group $vt $corner library, found [llength $found]"
      }
      lappend files [lindex $found 0]
    }
  }
  return $files
}

set slow_libraries [corner_libraries SS]
set fast_libraries [corner_libraries FF]

# Technology and cells
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl

# Bar cells without a scan twin and the kit's barred sizes
# The asynchronous-reset flop stays allowed, because the reset synchronizers need it and are
# kept off the scan chains. Synthesis also leaves scan flops to the flow.
set barred_cells {DFFHQx4_* DFFLQx4_* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}
set synthesis_barred_cells [concat $barred_cells {SDF*}]
