# Partition functional ports in shift

# Budget the functional ports against the mean scan clock arrival
# In shift every flop takes its scan input, so these paths only need to settle within the long
# scan period. Top registers on the scan clock, or the tester through the top, drive and sample
# them.
set functional_inputs [get_ports {core_rst_n ts_gray* iss_valid iss_drop iss_flush iss_slot* rd_rst_n dfi_*}]
set functional_outputs [get_ports {iss_ready line_* lost_* err_* queue_empty}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 5000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 5000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
