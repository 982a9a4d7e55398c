# Read return buffer top, scan shift mode

# Select scan_clk at each root mux and the scan input of every flop
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the functional clocks, which are stopped in shift
set_case_analysis 0 [get_ports {core_clk rd_clk* fab_clk}]

source /opt/signoff/sdc.tcl
source sdc/drb_top_environment.sdc
source sdc/drb_top_scan.sdc
source sdc/drb_top_shift_ports.sdc
