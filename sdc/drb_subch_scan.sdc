# Partition scan clock and ports in shift

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Budget the scan ports against the mean scan clock arrival
# The tester changes the top's inputs between 1 ns and 4 ns after the scan clock edge and strobes
# the top's outputs 4 ns before the next edge. scan_in and scan_out run straight from the top's
# east edge to the partition, with no top register between, and the wire to the farthest column
# adds up to 1 ns, so the partition sees 1 ns to 5 ns in and 5 ns out.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 1000 [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Budget the functional ports in shift
# In shift every flop takes its scan input, so these paths only need to settle within the long
# scan period. Top registers on the scan clock, or the tester through the top, drive and sample
# them.
set functional_inputs [get_ports {core_rst_n ts_gray* iss_valid iss_drop iss_flush iss_slot* rd_rst_n dfi_*}]
set functional_outputs [get_ports {iss_ready line_* lost_* err_* queue_empty}]
set_input_delay {*}$outside -max 5000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 5000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
