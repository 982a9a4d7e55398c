# Subchannel partition settings

# Design
set design_top drb_subch
set planned_cells 19000
set macro_masters {}

# Floorplan
set core_utilization 0.58
set die_aspect 2.0
set core_margin 1.08
set tap_distance 25

# Pins
# Each DFI phase goes with its valid bit ahead of its data, and the read clock and reset sit in
# the middle of the south edge. On the north edge, control goes west, the line data follows in
# bit order around the core clock, and scan and test go east toward the top's scan fan-out.
set pin_length 0.192
set pin_plan {
  south M5 {
    dfi_rddata_valid[0] dfi_rddata[0:79] dfi_rddata_valid[1] dfi_rddata[80:159]
    rd_rst_n rd_clk
    dfi_rddata_valid[2] dfi_rddata[160:239] dfi_rddata_valid[3] dfi_rddata[240:319]
  }
  north M5 {
    iss_* lost_* err_* queue_empty core_rst_n ts_gray* line_valid line_slot* line_stamp*
    line_data[0:319] core_clk line_data[320:639]
    scan_clk scan_en test_mode scan_in* scan_out*
  }
}

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Power grid
set grid_pin_layer M6
set straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
  M6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
}

# Scan
set scan_chains 8
set scan_clocks {core_clk rd_clk}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_enable_buffer BUFx4_ASAP7_75t_R
set crossing_inputs {ts_gray*}

# Placement
set place_density 0.66
set timing_derate 0.05
