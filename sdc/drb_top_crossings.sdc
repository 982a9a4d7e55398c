# Top crossings

# Each crossing here ends in a synchronizer or is read only once a synchronizer has seen it. The
# bounds ignore clock latency and keep every bit of a Gray or handshake bus within one period of
# the receiving clock. The paths have no hold check, since the two clocks keep no phase.

# Name the timestamp and AHB registers below their unit
# Synthesis keeps these units as modules, below which a register's name follows a slash, and
# the flat netlist joins unit and register with a dot.
if {[llength [get_cells -quiet u_timestamp]]} {
  set timestamp u_timestamp/
  set ahb u_ahb_regs/
} else {
  set timestamp u_timestamp.
  set ahb u_ahb_regs.
}

# Find each partition's first timestamp stage and read side reset
# Sign-off reads each partition as a block, whose view folds the partition's share of these
# bounds into setup times at its ts_gray and core_rst_n pins. With drb_flat set, for timing the
# top flat with the partitions' netlists, the bounds run to the registers inside instead.
if {[info exists ::drb_flat]} {
  set stamp_first_stage [get_pins {u_subch*/u_stamp.u_stamp_sync.stage_q[0]*/D}]
  set read_reset_end [get_pins {u_subch*/u_core_rst_sync_rd.*/RESETN}]
} else {
  set stamp_first_stage [get_pins {u_subch*/ts_gray*}]
  set read_reset_end [get_clocks rd_clk*]
}

# Bound each Gray timestamp copy to its partition's first stage
set_max_delay 700 -ignore_clock_latency -from [get_pins ${timestamp}gray_q*/CLK] -to $stamp_first_stage
set_false_path -hold -from [get_pins ${timestamp}gray_q*/CLK] -to $stamp_first_stage

# Bound the AHB request to the core side
set_max_delay 700 -ignore_clock_latency -from [get_pins ${ahb}request_q*/CLK] -to [get_pins ${ahb}u_request_sync.stage_q\[0\]*/D]
set_false_path -hold -from [get_pins ${ahb}request_q*/CLK] -to [get_pins ${ahb}u_request_sync.stage_q\[0\]*/D]

# Bound the AHB command to the core side
# The command is loaded before the request rises and held until the core side has finished, and
# the core side takes it only once it sees the synchronized request.
set command [get_pins [list ${ahb}xfer_write_q*/CLK ${ahb}xfer_addr_q*/CLK ${ahb}xfer_wdata_q*/CLK]]
set_max_delay 700 -ignore_clock_latency -from $command -to [get_clocks core_clk]
set_false_path -hold -from $command -to [get_clocks core_clk]

# Bound the core side status to the fabric side
set status [get_pins [list ${ahb}core_up_q*/CLK ${ahb}xfer_idle_q*/CLK ${ahb}ack_q*/CLK]]
set_max_delay 700 -ignore_clock_latency -from $status -to [get_pins ${ahb}u_core_status_sync.stage_q\[0\]*/D]
set_false_path -hold -from $status -to [get_pins ${ahb}u_core_status_sync.stage_q\[0\]*/D]

# Bound the read data and response to the fabric side
# Both are loaded before the acknowledge rises and held, through a core reset too, until the
# fabric side has taken them on the synchronized acknowledge.
set response [get_pins [list ${ahb}rdata_q*/CLK ${ahb}error_q*/CLK]]
set_max_delay 700 -ignore_clock_latency -from $response -to [get_clocks fab_clk]
set_false_path -hold -from $response -to [get_clocks fab_clk]

# Bound the core reset to each partition's read side
# A partition asserts its read side's reset from core_rst_n at once and releases it through a
# synchronizer on rd_clk.
set_max_delay 700 -ignore_clock_latency -from [get_pins reset_subch_q*/CLK] -through [get_pins u_subch*/core_rst_n] -to $read_reset_end
set_false_path -hold -from [get_pins reset_subch_q*/CLK] -through [get_pins u_subch*/core_rst_n] -to $read_reset_end

# Bound the partitions' own crossings when the top is timed flat
if {[info exists ::drb_flat]} {
  source sdc/drb_subch_crossings.sdc
}
