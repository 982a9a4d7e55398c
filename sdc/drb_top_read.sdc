# Top read clocks and DFI ports

# Read clocks, one from each PHY
foreach column {0 1 2 3} {
  create_clock -name rd_clk$column -period 1250 [get_ports rd_clk$column]
  set_clock_uncertainty -setup 37.5 [get_clocks rd_clk$column]
  set_clock_uncertainty -hold 8 [get_clocks rd_clk$column]
}

# Budget DFI against its read clock pin
# The PHY launches DFI with its read clock and states no minimum, so hold is met against the
# capture clock's insertion.
foreach column {0 1 2 3} {
  set_input_delay -clock rd_clk$column -max 500 [get_ports dfi${column}_*]
  set_input_delay -clock rd_clk$column -min 0 [get_ports dfi${column}_*]
}
