# Subchannel partition settings

# Design
set design_top drb_subch
set planned_cells 11000
set macro_masters {}

# Floorplan
# The outline was frozen with the RTL as the 2:1 rectangle at 58% utilization, so the floorplan
# takes it as given and only reports the utilization that the netlist reaches in it.
set core_utilization 0.58
set die_aspect 2.0
set die_size {92.34 46.17}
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
set crossing_inputs {ts_gray* rd_rst_n}

# Placement
set place_density 0.66
set timing_derate 0.05

# Clocks
# Each root mux stands at its clock's pin behind a port buffer, and scan_clk splits halfway
# between the two muxes. The insertion limits are the partition's share of the clock plans (300 of
# core_clk's 600 ps, and the whole 350 ps of rd_clk). The tree is built to half the 80 ps skew
# limit. SLVT buffers take a sixth off the slow corner's insertion, which the DFI hold delay
# follows and which the core reset's bound to the read side's synchronizer counts in full.
set clock_roots {core_clk north rd_clk south}
set scan_clock scan_clk
set port_clock_buffer BUFx4_ASAP7_75t_SL
set clock_limits {core_clk {300 80} rd_clk {350 80}}
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_cluster_size 16
set clock_cluster_diameter 12
set clock_ndr half
set clock_tree_skew 40
set clock_sink_slew 45

# Ports
# Placement buffers no input under case analysis in the functional constraints, and scan_in
# switches in shift. test_mode is held in both modes.
set bare_inputs {scan_in*}
set port_buffer BUFx2_ASAP7_75t_R
set async_reset_pins {RESETN SETN}

# Repair
# The kit bars its delay cells (HB1xp67 to HB4xp67) to ease congestion, and the partition is far
# from congested, so hold repair alone may use them. Hold keeps a margin for the extracted wires
# and for flat timing at the top.
set setup_margin 20
set hold_margin 10
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_buffer_percent 30

# Router
# Detailed routing starts only with timing within the floor of closure on global routes.
set routing_adjustment 0.25
set congestion_iterations 100
set route_slack_floor 30
set detail_iterations 64

# Finishing
# Each threshold voltage has fillers of its own, so that a gap takes the implant of the cells
# beside it.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells [concat TAPCELL_ASAP7_75t_R $fill_cells]

# ECO
# The ECO mends the misses that are left on extracted wires, and the earlier stages keep the margins.
set eco_setup_margin 10
set eco_hold_margin 0

# Abstract
set abstract_stage final

# Spares
# Groups of spare cells go into the released layout's fill, so that a later change can be made in
# metal alone. The group's mix is that of the specification's Spare cells section, in RVT, the
# threshold voltage of the logic around them. Tiles of the core with logic take a group each,
# at a pitch that keeps every logic cell within spare_distance microns of a group with
# spare_snap microns in hand for the group's spread; spare_search bounds how far a cell looks for
# free sites. Every spare input is tied through a tie cell of its group driving at most
# spare_tie_fanout inputs, and each clock net takes at most spare_leaf_flops spare flops. The
# nets that this stage routes take the spacing rule spare_route_rule, spare_route_spacing times
# the layer's own spacing.
set spare_prefix spare_
set spare_group {
  SDFHx1_ASAP7_75t_R 2
  INVx1_ASAP7_75t_R 2
  INVx4_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 1
  BUFx4_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AND2x2_ASAP7_75t_R 1
  OR2x2_ASAP7_75t_R 1
  AND4x1_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  AO32x1_ASAP7_75t_R 1
  OA332x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
  XNOR2x1_ASAP7_75t_R 1
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_fanout 12
set spare_distance 15.0
set spare_snap 2.0
set spare_search 10.0
set spare_route_rule spare_space
set spare_route_spacing {M1:M3 *2 M4:M7 *4}
set spare_leaf_flops 4
set spare_reroute_nets {}
set spare_units {u_capture u_buffer u_assembler u_queue}
