# Read return buffer top sign-off, release 2.0 with spare cells
include = "signoff/drb_top.limits.toml"
name = "drb_top-spare"

# The single-threaded constraint audit took 40 minutes of a 60-minute time-out on a loaded machine
patience = 6
design = "designs/drb_top.json"

[files]
synth = "build/flow/drb_top/synth.v"
def = "build/spare/drb_top/final.def"
gds = "build/spare/drb_top/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/drb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/drb_top_shift.sdc"]

# Drivers, loads and the tester's timing in shift
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 4.0]
output_ns = [0.0, 4.0]

# Memories and the hardened partition
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "drb_subch"
lef = "build/spare/drb_subch/abstract/drb_subch.lef"
gds = "build/spare/drb_subch/final.gds"
lib = { slow = "build/spare/drb_subch/abstract/drb_subch_SS.lib", typical = "build/spare/drb_subch/abstract/drb_subch_TT.lib", fast = "build/spare/drb_subch/abstract/drb_subch_FF.lib" }

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset, asynchronous, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
modes = ["func"]
reason = "the fabric reset, asynchronous, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rd_rst*_n"]
to = ["u_sched_if.u_rd_reset_sync*"]
reason = "each PHY's read clock reset, asynchronous, two stages into core_clk at the scheduler interface"

[[crossing]]
scheme = "other"
from = ["rd_rst*_n"]
to = ["u_subch*.rd_rst_n"]
reason = "each PHY's read clock reset into its partition, which synchronizes it into both of its clocks under its own sign-off"

[[crossing]]
scheme = "other"
from = ["u_timestamp.gray_q*"]
to = ["u_subch*.ts_gray"]
reason = "the Gray timestamp copies, whose two-stage synchronizer into rd_clk lies inside each partition under its own sign-off"

[[crossing]]
scheme = "other"
from = ["reset_subch_q"]
to = ["u_subch*.core_rst_n"]
modes = ["func"]
reason = "the partitions' synchronous core reset, which each partition also takes through a reset synchronizer into rd_clk under its own sign-off"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["func"]
reason = "chain ends on scan_out, the top's own and the partitions', which no functional receiver reads while scan_en is 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.request_q"]
reason = "the AHB request level, two stages into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.xfer_write_q", "u_ahb_regs.xfer_addr_q*", "u_ahb_regs.xfer_wdata_q*"]
reason = "the AHB command, held from before the request until the core side has finished, taken on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.core_up_q", "u_ahb_regs.xfer_idle_q", "u_ahb_regs.ack_q"]
reason = "the core side's handshake status, two stages into fab_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.rdata_q*", "u_ahb_regs.error_q"]
reason = "the read data and response, loaded before the acknowledge rises and held, through a core reset too, until the fabric side has taken them on the synchronized acknowledge"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a subordinate treats IDLE and BUSY alike as no transfer, and NONSEQ and SEQ alike as a transfer, so only HTRANS[1] is read"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[power]
workload = "test=workload"

# Release 2.0 against the flow's layout
# The start is the routed and filled top that the flow builds. The spare stage adds groups of spare
# cells and their tie cells in the fill, hangs each spare flop on the clock net of the nearest
# register, and takes out the fill under the new cells.
[frozen]
start = "build/flow/drb_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
reason = "release 2.0 adds spare cells for metal-only changes: spare gates and flops with their inputs tied low, spare flops clocked from the nearest register's clock net and off the scan chains, and the fill that gave way to them"
# Begin of the cells that the spare stage adds or takes out, written by scripts/spare_frozen_except.py
# 3090 spare and tie cells; 12155 fill cells gave way, which placement leaves out
except = [
  "spare_*",
]
# End of the written cells
