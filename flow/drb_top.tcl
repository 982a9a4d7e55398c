# Top level settings

# Design
# The column units and the edge units keep their borders through synthesis, so that every cell
# carries its unit's name and the floorplan can size each band from the cells that will stand in it.
set design_top drb_top
set planned_cells 31000
set macro_masters {fakeram_256x128 fakeram7_256x32}
set kept_modules {drb_slot_ctrl drb_line_store drb_return_port drb_sched_if drb_timestamp drb_ahb_regs}

# Floorplan
# The outline was frozen with the RTL. The bands and strips are still sized from the logic, and
# any width or height left over goes to the east strip and the output band.
set die_size {525.96 190.08}
set core_margin 1.08
set tap_distance 25
set band_utilization 0.50
set strip_width 10.0

# Bands
# Each cell is counted to the band where it will stand, by the first pattern that its name
# matches. The return port registers take the SRAMs' read data straight from their pins, so they
# form the output band, and cells of no unit (reset and configuration pipelines) join the
# control band.
set band_cells {
  output {u_return_port*}
  west {u_sched_if*}
  east {u_ahb_regs*}
  control {*}
}

# Macros
# Each column holds its partition at the south edge, its tag SRAM in the control band and its
# five line SRAMs in one row above, in bank order from west to east. S (R180) faces the pins east
# and FS (MX) west, so banks 0 and 1, and banks 2 and 3, share a pin channel, and bank 4 has one
# of its own. The tag SRAM stands upright under the middle pair of backs, pins west. Turned R90
# it would fit a lower band, but its M4 supply bars would then run upright under the upright M5
# straps, which cannot cross them.
# The partitions stand on a strip of port_strip_rows rows along the south edge, under their
# halo, which holds a buffer for every DFI, read clock and read reset port. Sign-off wants a
# buffer at each switching port, and the partitions' own input buffers lie beyond the top's view.
set columns 4
set macro_halo 2.0
set partition_channel 12.0
set port_strip_rows 4
set sram_channel 14.0
set line_sram fakeram_256x128
set line_orients {R180 MX R180 MX R180}
set tag_sram fakeram7_256x32
set tag_orient R0

# Pins
# DFI ports stand on the south edge under the partition pins that they feed. Each return port
# lies on the north edge over its own column in bit order, with core_clk at the centre between
# columns 1 and 2. Scheduler ports (west) and AHB and scan ports (east) face the bands where their
# units stand, below the SRAM row.
set pin_length 0.192
set pin_plan {
  {south under} M5 {rd_clk* rd_rst*_n dfi*}
  {west bands} {M4 M6} {
    sch_acc_valid[0] sch_acc_ready[0] sch_acc_tag[0:15] sch_iss_valid[0] sch_iss_ready[0] sch_iss_slot[0:7] sch_crd_count[0:8]
    sch_acc_valid[1] sch_acc_ready[1] sch_acc_tag[16:31] sch_iss_valid[1] sch_iss_ready[1] sch_iss_slot[8:15] sch_crd_count[9:17]
    sch_acc_valid[2] sch_acc_ready[2] sch_acc_tag[32:47] sch_iss_valid[2] sch_iss_ready[2] sch_iss_slot[16:23] sch_crd_count[18:26]
    sch_acc_valid[3] sch_acc_ready[3] sch_acc_tag[48:63] sch_iss_valid[3] sch_iss_ready[3] sch_iss_slot[24:31] sch_crd_count[27:35]
    core_rst_n
  }
  {east bands} {M4 M6} {
    scan_clk scan_en test_mode scan_in* scan_out*
    fab_clk fab_rst_n ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready
    ahb_hrdata* ahb_hreadyout ahb_hresp
  }
  {north column0} {M5 M7} {ret0_valid ret0_late ret0_tag* ret0_data*}
  {north column1} {M5 M7} {ret1_valid ret1_late ret1_tag* ret1_data*}
  {north centre} M7 {core_clk}
  {north column2} {M5 M7} {ret2_valid ret2_late ret2_tag* ret2_data*}
  {north column3} {M5 M7} {ret3_valid ret3_late ret3_tag* ret3_data*}
}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set grid_pin_layer M7
set straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
  M6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
  M7 {-width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0}
}
set sram_straps {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0}

# Scan
set scan_chains 16
set scan_clocks {core_clk fab_clk}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_port_edge east
set scan_enable_port scan_en
set scan_enable_buffer BUFx4_ASAP7_75t_R
set crossing_inputs {rd_rst*_n fab_rst_n core_rst_n}

# Placement
# The registers of the scheduler and AHB ports and the reset synchronizers stand within
# port_depth of their edge, which leaves the ports' budgets to the wires outside. Each Gray
# launch register of the timestamp stands beside its partition's ts_gray pins, so that the copy
# reaches the partition's synchronizer within its share of the 700 ps bound. The accept and
# issue stages of the scheduler interface, and the configuration and status registers between
# the register file and the columns, are relays spread along their way. The port buffers are
# held, since setup repair took those of four ports out in one build, and with them the hold
# delay of sch_iss_valid[2] (-3.9 ps at FF).
set place_density 0.60
set hold_port_buffers 1
set timing_derate 0.05
set port_registers {sch_* core_rst_n ahb_* fab_rst_n}
set port_depth 8.0
set port_logic_levels 1
set relay_registers {u_sched_if.*_q1* u_sched_if.*_q2* *_col_q* *_west_q* *_east_q*}
set relay_fanout 8
set split_buffer BUFx4_ASAP7_75t_R
set pinned_registers {
  u_timestamp.gray_q0* u_subch0 ts_gray*
  u_timestamp.gray_q1* u_subch1 ts_gray*
  u_timestamp.gray_q2* u_subch2 ts_gray*
  u_timestamp.gray_q3* u_subch3 ts_gray*
}

# Clocks
# core_clk's mux stands at the centre of the north edge and fab_clk's at the east edge, each
# behind a port buffer, and scan_clk splits halfway between the two. The SRAMs' clock pins
# leave the tree while it is built and then hang four levels above the nearest register leaf,
# which clocks them some 50 to 100 ps ahead of the registers around them, so that the 50 ps hold
# of their inputs costs few delay cells. Their setup has several hundred ps to spare.
# The partitions' core_clk pins are sinks of the tree, which the builder balances by the
# insertion that the partition's view gives. It lands them some 50 ps early, so buffers at each
# pin bring the partition's registers to the top's mean arrival at SS, once on estimated wires
# and again on the routed layout. Delay cells grew 1.7 times more than the trees from FF to SS,
# so clock buffers of the trees' own kind do it.
# The trees get no skew on purpose: it put the return port registers up to 40 ps ahead of the
# mean arrival, from which their outputs' hold is counted, and hold repair on global routes then
# took 6,800 delay cells.
set clock_roots {core_clk north fab_clk east}
set scan_clock scan_clk
set port_clock_buffer BUFx4_ASAP7_75t_SL
set clock_limits {core_clk {600 80} fab_clk {600 80}}
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_cluster_size 16
set clock_cluster_diameter 12
set clock_ndr half
set clock_tree_skew 40
set clock_sink_slew 45
set hierarchy_skew 100
set clock_skew_on_purpose 0
set late_clock_masters {fakeram_256x128 fakeram7_256x32}
set macro_clock_levels 4
set clock_pad_cells {HB4xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set scan_balance_tolerance 10
set hierarchy_pad_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set hierarchy_balance_tolerance 4

# Ports
set bare_inputs {scan_in*}
set port_buffer BUFx2_ASAP7_75t_R
set async_reset_pins {RESETN SETN}

# Repair
# Hold repair on global routes aims at zero. Any margin there also pads every end that meets
# hold narrowly against crosstalk, which sign-off does not count, and took 3,110 delay cells.
# The ECO stage mends what extraction moves. Scan enable is held by case analysis in both
# modes, so repair leaves its tree alone unless asked, and once placement had moved its loads its
# leaves reached 0.53 ns of slew at sign-off.
set setup_margin 20
set repair_case_ports 1
set hold_margin 10
set route_hold_margin -0.1
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_buffer_percent 30

# Router
set routing_adjustment 0.25
set congestion_iterations 100
set route_slack_floor 30
set detail_iterations 64

# Finishing
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells [concat TAPCELL_ASAP7_75t_R $fill_cells]

# ECO
set eco_setup_margin 10
set eco_hold_margin 0
set slew_repair_case {scan_en 0}

# Abstract
set abstract_stage final

# Functional ECO
# Fill within eco_fill_window microns of each new cell's first place is taken out while the new
# cells are placed and repaired, and put back where they left it free. A new flop hangs on the
# nearest leaf of its clock's tree that has taken fewer than eco_clock_leaf_additions new flops,
# so that no leaf's load grows by more than a few pins. Hold is repaired only where it misses on
# the new and changed nets, and there with eco_patch_hold_margin in hand, as the released layout
# had about 10 ps at FF.
set eco_fill_window 12.0
set eco_clock_leaf_additions 4
set eco_patch_hold_margin 10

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
set spare_distance 25.0
set spare_snap 2.0
set spare_search 10.0
set spare_route_rule spare_space
set spare_route_spacing {M1:M3 *2 M4:M7 *4}
set spare_leaf_flops 4
set spare_reroute_nets {}
set spare_units {u_slot_ctrl* u_return_port* u_sched_if u_ahb_regs}

# Metal
# A metal-only change maps its cones, cut at nets that the layout has (1,024 random patterns tell
# equal nets), onto the spare groups' masters and wires in free spares. metal_barred_masters stay
# out of the mapping, because a group holds one AO32 and one AND4 and the mapping otherwise needs
# eight groups' worth of them. The mapping takes metal_cone_timing: the core clock's insertion
# delay at the AHB registers, a register's clock-to-output delay and the registers' required time,
# in ps at SS from release 1.2's timing. Each mapped cell then moves between free spares for up to
# metal_place_passes passes, towards the places that it connects to, a changed register and a net
# of the layout counting metal_register_weight times, since a long branch on a net of the layout
# slows its own paths, and metal_crossing_weight times more where a register of another clock
# drives it, since the crossing bounds that path to 700 ps. A group gives at most metal_group_use cells, as the router could not reach
# every pin where a change took most of one group. A net that runs farther than
# metal_buffer_reach microns takes spare buffers, and a net of the layout whose new loads lie more
# than metal_tap_reach microns from its nearest pin takes one there if a free one stands within
# metal_tap_buffer_reach microns of it, or within three quarters of the way to its loads. A buffer
# further along a net stands within metal_buffer_snap microns of its point on the line from driver
# to loads, or the stage is left out: taken wherever the nearest free one stood, buffers ran up to
# 55 um off the line, and back, where the change had used the groups by the AHB registers. A tap
# 219 um from its loads with no buffer within reach broke the slew limit by 249 ps. At a
# metal_buffer_reach of 80, an INVx1 spare driving its 80 um broke it by 113 ps. The budget of
# LATE_TAG bit 30's read path at SS (scripts/metal_budget.py, run record of release 1.3) gives a
# spare BUFx4 driving a run on M4 and M5 8.6 ps per 10 um at 100 um a stage, against 13.7 at 40:
# a run now takes a buffer every metal_buffer_reach microns, a BUFx4 where one stands within
# metal_buffer_snap of its point and a BUFx2 only where none does, and the first next to its
# driver, which any net whose pins span more than metal_drive_reach takes, so that no x1 spare
# drives a run; where no buffer stands within metal_buffer_snap of the driver the net takes none,
# since a far one sent the path there and back (55 um each way). After the passes, each cell
# moves for up to metal_refine_passes passes to the free spare within metal_refine_reach microns
# that makes its nets' half perimeters least. A buffer may take metal_buffer_room cells more of a
# group than metal_group_use: the groups by the AHB registers were full with the change's gates,
# and the x1 gates there drove up to 155 um with no buffer within reach. A tap 46.5 um from its
# loads still finds none by the AHB registers, and the hold buffer that drives its net breaks the
# slew limit; two cells more (run 27 of the working build) or the taps first (run 28) left worse
# slews elsewhere, and are not kept. A repeater past the first
# stands within metal_repeater_snap microns of its point: at 15 um, runs of 180 and 280 um from
# the AHB registers to rdata_q[30] found none, and their one BUFx4 broke the slew limit (run 044);
# it is a BUFx4 where one stands that near, since a BUFx2 driving 150 um broke it too. The cut weighs a layout net's arrival with
# metal_cut_wire ps a micron from its nearest pin to the place of use, that budget's figure.
# Routed nets whose pins span more than metal_long_run microns keep to metal_long_layers.
set metal_barred_masters {AO32x1_ASAP7_75t_R AND4x1_ASAP7_75t_R}
set metal_cone_timing {430 165 1260}
set metal_place_passes 20
set metal_register_weight 8
set metal_crossing_weight 4
set metal_group_use 6
set metal_buffer_room 1
set metal_buffer_reach 100
set metal_drive_reach 60
set metal_refine_passes 20
set metal_refine_reach 120
set metal_buffer_snap 15
set metal_repeater_snap 25
set metal_cut_wire 0.86
set metal_long_run 40
set metal_long_layers M4-M5
set metal_tap_reach 15
set metal_tap_buffer_reach 30
# Every spare flop keeps release 1.2's clock wiring. A new register takes only a free spare flop
# that already hangs on a leaf of metal_clock_port with no clock gate above it, since the mapped
# cones hold every enable in their logic. The used flops join core_clk scan chains ahead of a chain
# register within metal_scan_reach microns whose scan input is a net of two pins, one flop a chain.
# A net of the layout that gains pins takes a branch onto a tap on its nearest wire piece of
# metal_tap_length microns or more on metal_tap_layer_range: shorter pieces are overlapped at their
# ends by the net's other pieces, and left 7 of 163 taps with no access point, and a tap at the end
# of an M4 piece beside another net's M4 wire left a corner spacing fault there in every build,
# and a tap on M3 under another net's M4 wire a short: a branch from an M2 tap reaches its M1 pin
# without the layers above. A net with no such piece is joined at its nearest pin.
set metal_clock_port core_clk
# A spare serves only if each of its signal pins has metal_pin_free_tracks of the M2 tracks at
# metal_m2_track_offsets (database units above the row's foot, rows metal_row_height apart) free of
# held wires and vias over the pin itself: the AO22 that release 1.3's first build took under five
# taken tracks left the ten M2 spacing faults at its pins, and a BUFx4 under five, counted without
# the vias, a short at its output. Counting the tracks over the whole cell instead, against its
# signal pin count, left 936 of 2,369 spares out; per pin, with 3 free, 285.
set metal_row_height 270
set metal_m2_track_offsets {45 81 117 153 189 225}
set metal_pin_free_tracks 3
set metal_scan_reach 60
set metal_tap_length 0.5
set metal_tap_layer_range M2-M2
# The change routes on metal_layers, with every other wire held. Release 1.2's spacing rule
# (spare_route_spacing) stands around every clock wire as a keep-out, so that no routed net runs on
# the tracks beside one. The routed nets matching metal_spaced_nets take the rule against every
# wire: all of them under it left 302 violations, 154 at line ends, where the change crowds the
# AHB registers. The nets that the router's last violations name could be routed again
# metal_repair_passes times, freeing up to metal_free_nets held nets. The router's seed is
# metal_route_seed and its thread count the flow's.
set metal_layers M2-M5
set metal_spaced_nets {^$}
set metal_repair_passes 0
set metal_free_nets 0
set metal_route_seed 0
