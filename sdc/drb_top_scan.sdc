# Top scan clock and ports in shift

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Budget every port against the mean scan clock arrival
# The tester changes the inputs between 1 ns and 4 ns after the scan clock edge and strobes the
# outputs 4 ns before the next edge. Functional ports are timed alike, although in shift every
# flop takes its scan input.
set inputs [get_ports {scan_in* sch_acc_valid* sch_acc_tag* sch_iss_valid* sch_iss_slot* core_rst_n rd_rst*_n dfi* fab_rst_n ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set outside [port_reference scan_clk]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 1000 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
