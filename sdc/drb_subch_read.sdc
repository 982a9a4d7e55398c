# Partition read clock and DFI ports

# Read clock
create_clock -name rd_clk -period 1250 [get_ports rd_clk]
set_clock_uncertainty -setup 37.5 [get_clocks rd_clk]
set_clock_uncertainty -hold 8 [get_clocks rd_clk]

# Budget DFI against the read clock pin
# The PHY launches DFI with rd_clk, and the partition's south edge lies on the die edge beside the
# PHY, so the top adds only 10 ps of stub wire to the 500 ps at its own pins. The PHY states no
# minimum, so hold is met against the capture clock's insertion.
set dfi_inputs [get_ports dfi_*]
set_input_delay -clock rd_clk -max 510 $dfi_inputs
set_input_delay -clock rd_clk -min 0 $dfi_inputs
