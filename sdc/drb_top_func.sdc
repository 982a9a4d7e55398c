# Read return buffer top, functional mode

# Select the functional clock at each root mux and the functional input of every flop
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold the scan clock, which is stopped outside scan
set_case_analysis 0 [get_ports scan_clk]

source /opt/signoff/sdc.tcl
source sdc/drb_top_environment.sdc
source sdc/drb_top_core.sdc
source sdc/drb_top_read.sdc
source sdc/drb_top_fabric.sdc
source sdc/drb_top_async.sdc
source sdc/drb_top_crossings.sdc
source sdc/drb_top_scan_func.sdc
