# Read return buffer top, both modes for the timing views

# Keep the functional and scan clocks apart behind the root muxes
# The chip reads one view a corner in both of its modes, so the view is written with test_mode and
# scan_en free and carries arcs against the functional clocks and scan_clk. Each root mux passes
# one clock at a time, so the scan clock never meets a functional clock in a register. The
# functional ports keep their functional budgets, and only the scan ports are timed on scan_clk.
source /opt/signoff/sdc.tcl
source sdc/drb_top_environment.sdc
source sdc/drb_top_core.sdc
source sdc/drb_top_read.sdc
source sdc/drb_top_fabric.sdc
source sdc/drb_top_scan.sdc
source sdc/drb_top_async.sdc
source sdc/drb_top_crossings.sdc
set_clock_groups -physically_exclusive -group {core_clk rd_clk0 rd_clk1 rd_clk2 rd_clk3 fab_clk} -group scan_clk
