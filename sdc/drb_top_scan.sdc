# Top scan clock and scan ports

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Budget the scan ports against the mean scan clock arrival
# The tester changes the inputs between 1 ns and 4 ns after the scan clock edge and strobes the
# outputs 4 ns before the next edge.
set outside [port_reference scan_clk]
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 1000 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
