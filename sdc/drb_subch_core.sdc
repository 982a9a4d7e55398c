# Partition core clock and north ports

# Core clock
create_clock -name core_clk -period 943.4 [get_ports core_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Budget the north ports against the mean core clock arrival
# The top meets these ports with registers in the control band of the partition's own column, at
# most 100 um of wire from any north pin (half the 130 um column and the band's depth). An input
# reaches the pin 300 ps after the edge: 100 ps of core clock skew across the hierarchy, 60 ps
# clock to output at SS, 90 ps for 100 um of buffered wire and 50 ps of margin. An output must
# reach the pin 400 ps before the edge: the same skew and wire, 30 ps of setup, and 180 ps for a
# level of decode and margin ahead of the top's register. The partition keeps 615 ps behind each
# input, for the reset and slot fan-out, and 515 ps ahead of each output.
set core_inputs [get_ports {core_rst_n iss_valid iss_drop iss_flush iss_slot*}]
set core_outputs [get_ports {iss_ready line_* lost_* err_* queue_empty}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 300 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 400 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
