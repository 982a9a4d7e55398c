# Partition asynchronous inputs

# Each bound below ignores clock latency and runs from the top's source to the first synchronizer
# stage, and the part outside the partition is the input delay. The paths have no hold check,
# since the source keeps no phase with the receiving clock.

# Bound the timestamp copy to its synchronizer
# The top's Gray launch register stands beside the ts_gray pins and needs 250 ps of the 700 ps:
# 60 ps clock to output at SS, under 50 um of wire, and 140 ps of margin for a register placed
# further off. That leaves the partition 450 ps for up to 160 um of wire from its north edge to
# the stamp synchronizer beside the capture logic.
set_input_delay -clock core_clk 250 [get_ports ts_gray*]
set_max_delay 700 -ignore_clock_latency -from [get_ports ts_gray*] -to [get_pins -hierarchical {u_stamp.u_stamp_sync.stage_q[0]*/D}]
set_false_path -hold -from [get_ports ts_gray*] -to [get_pins -hierarchical {u_stamp.u_stamp_sync.stage_q[0]*/D}]

# Bound the read clock reset to its synchronizers
# rd_rst_n enters the top beside the partition's south edge, so the top's share is 100 ps and
# the partition has 600 ps to the synchronizers in both clocks.
set_input_delay -clock rd_clk 100 [get_ports rd_rst_n]
set_max_delay 700 -ignore_clock_latency -from [get_ports rd_rst_n]
set_false_path -hold -from [get_ports rd_rst_n]

# Bound the core reset to the read side's reset synchronizer
# core_rst_n is a synchronous core reset everywhere else, with the core input delay. Here it
# asserts the read side's reset at once, and the synchronizer releases it on rd_clk.
set_max_delay 700 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins -hierarchical {u_core_rst_sync_rd.*/RESETN}]
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins -hierarchical {u_core_rst_sync_rd.*/RESETN}]
