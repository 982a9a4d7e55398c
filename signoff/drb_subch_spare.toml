# Subchannel partition sign-off, release 2.0 with spare cells
include = "signoff/drb_subch.limits.toml"
name = "drb_subch-spare"
design = "designs/drb_subch.json"

[files]
synth = "build/flow/drb_subch/synth.v"
def = "build/spare/drb_subch/final.def"
gds = "build/spare/drb_subch/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/drb_subch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/drb_subch_shift.sdc"]

# Port budgets, derived from the top's floorplan in the constraints
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "dfi*"
modes = ["func"]
input_ns = [0.0, 0.51]
against = "pin"

[[timing.port]]
name = "iss_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "line_*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "lost_*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "err_*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "queue_empty"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [1.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Crossings
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["func"]
reason = "chain ends on scan_out, which no functional receiver reads while scan_en is 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.wr_ptr_gray*"]
reason = "the elastic buffer's Gray write pointer, two stages into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_buffer.g_entry*entry_q*"]
reason = "buffer entries, read on core_clk only after the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["ts_gray"]
reason = "the top's Gray timestamp copy, launched on core_clk, two stages into rd_clk"

[[crossing]]
scheme = "synchroniser"
from = ["clear_req"]
reason = "the clear request level, two stages into rd_clk"

[[crossing]]
scheme = "synchroniser"
from = ["clear_ack_n"]
reason = "the clear acknowledge level, two stages into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["rd_rst_n"]
reason = "the PHY's read clock reset, asynchronous, two stages into each clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync_rd.*"]
modes = ["func"]
reason = "the core reset asserts the read side's reset synchronizer at once and is released on rd_clk"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[power]
workload = "test=workload"

# Release 2.0 against the flow's layout
# The start is the routed and filled partition that the flow builds. The spare stage adds groups of spare cells and their tie cells in the fill, hangs each
# spare flop on the clock net of the nearest register, and takes out the fill under the new cells.
[frozen]
start = "build/flow/drb_subch/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
reason = "release 2.0 adds spare cells for metal-only changes: spare gates and flops with their inputs tied low, spare flops clocked from the nearest register's clock net and off the scan chains, and the fill that gave way to them"
# Begin of the cells that the spare stage adds or takes out, written by scripts/spare_frozen_except.py
# 450 spare and tie cells; 1811 fill cells gave way, which placement leaves out
except = [
  "spare_*",
]
# End of the written cells
