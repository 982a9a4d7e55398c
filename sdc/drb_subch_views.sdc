# Subchannel partition, both modes for the timing views

# Keep the functional and scan clocks apart behind the root muxes
# The top reads one view a corner in both of its modes, so the view is written with test_mode and
# scan_en free and carries arcs against core_clk, rd_clk and scan_clk. Each root mux passes one
# clock at a time, so the scan clock never meets a functional clock in a register.
source /opt/signoff/sdc.tcl
source sdc/drb_subch_environment.sdc
source sdc/drb_subch_core.sdc
source sdc/drb_subch_read.sdc
source sdc/drb_subch_scan.sdc
source sdc/drb_subch_async.sdc
source sdc/drb_subch_crossings.sdc
set_clock_groups -physically_exclusive -group {core_clk rd_clk} -group scan_clk
