# Top asynchronous inputs

# Each reset input is asserted at any time and released through a synchronizer in every clock
# that it reaches. The bounds ignore clock latency and run from the pin to the first stage, and
# the paths have no hold check, since the source keeps no phase with the receiving clock.

# Bound the core reset to its synchronizer
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 700 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Bound the fabric reset to its synchronizer
set_input_delay -clock fab_clk 0 [get_ports fab_rst_n]
set_max_delay 700 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# Bound each read clock reset to the scheduler interface and its partition
# The pin lies beside its partition, which keeps 600 ps of the bound for itself, and the wire to
# the scheduler interface in the west strip is the longest part at the top.
foreach column {0 1 2 3} {
  set_input_delay -clock rd_clk$column 0 [get_ports rd_rst${column}_n]
}
set_max_delay 700 -ignore_clock_latency -from [get_ports rd_rst*_n]
set_false_path -hold -from [get_ports rd_rst*_n]
