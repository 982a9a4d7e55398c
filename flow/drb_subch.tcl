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
set pin_layer_north_south M5
set pin_layer_east_west M4
set pin_length 0.192
set south_ports {rd_clk rd_rst_n dfi_rddata* dfi_rddata_valid*}

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Power grid
set grid_pin_layer M6
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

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
