# Partition crossings

# Each crossing here ends in a synchronizer or is read only once a synchronizer has seen it. The
# bounds ignore clock latency and keep every bit of a Gray or handshake bus within one period of
# the receiving clock. The paths have no hold check, since the two clocks keep no phase. The
# patterns match inside every copy of the partition when the top is timed flat.

# Bound the Gray write pointer to its synchronizer
set_max_delay 700 -ignore_clock_latency -from [get_pins -hierarchical {u_buffer.wr_ptr_gray*/CLK}] -to [get_pins -hierarchical {u_buffer.u_wr_ptr_sync.stage_q[0]*/D}]
set_false_path -hold -from [get_pins -hierarchical {u_buffer.wr_ptr_gray*/CLK}] -to [get_pins -hierarchical {u_buffer.u_wr_ptr_sync.stage_q[0]*/D}]

# Bound the buffer entries to the core side
# An entry is written no later than the write pointer that shows it, and the core side reads it
# only after that pointer has passed both synchronizer stages, so an entry that settles within the
# pointer's own bound is stable when read.
set_max_delay 700 -ignore_clock_latency -from [get_pins -hierarchical {u_buffer.g_entry*entry_q*/CLK}] -to [get_clocks core_clk]
set_false_path -hold -from [get_pins -hierarchical {u_buffer.g_entry*entry_q*/CLK}] -to [get_clocks core_clk]

# Bound the clear request to the read side
set_max_delay 700 -ignore_clock_latency -from [get_pins -hierarchical {clear_req*/CLK}] -to [get_pins -hierarchical {u_clear_req_sync.stage_q[0]*/D}]
set_false_path -hold -from [get_pins -hierarchical {clear_req*/CLK}] -to [get_pins -hierarchical {u_clear_req_sync.stage_q[0]*/D}]

# Bound the clear acknowledge to the core side
set_max_delay 700 -ignore_clock_latency -from [get_pins -hierarchical {clear_ack_n*/CLK}] -to [get_pins -hierarchical {u_clear_ack_sync.stage_q[0]*/D}]
set_false_path -hold -from [get_pins -hierarchical {clear_ack_n*/CLK}] -to [get_pins -hierarchical {u_clear_ack_sync.stage_q[0]*/D}]
