Release 2.0: both levels laid out again from the RTL
====================================================

Release 2.0 mends two faults and lays the design out once to carry the
mends. The register block's read data and response (``rdata_q``,
``error_q``) are held through a core reset, and the partition's stitcher and
floorplan check know the first stages behind ``rd_rst_n``. The RTL now holds
LATE_TAG with bit 30, which releases 1.1 and 1.3 added as patches, so both
levels are built by the flow from the RTL (``make finish``), the spare stage
adds the spare cells of release 1.2 to both (``make release``), and ``make
signoff`` signs off ``signoff/drb_subch_spare.toml`` and
``signoff/drb_top_spare.toml``. The ECO and metal-only stages stay in the
tree and run at commit b4900f0.

The register block's response under core reset
-----------------------------------------------

The fabric side takes ``error_q`` into ``fab_state_q``, ``hresp_q`` and
``hreadyout_q``, and ``rdata_q`` into ``hrdata_q``, at the edge at which it
first sees the synchronized acknowledge. That edge comes up to two fabric
edges after the core side set ``ack_q``. A core reset in that window cleared
``ack_q``, ``rdata_q`` and ``error_q`` at any phase of ``fab_clk``. The
crossing allows 700 ps on those paths with no hold check, and ``error_q``
stands with the register block near the die's centre while three of the four
registers stand by the east pins, so each register could take the value from
before or after the clear. Zero-delay simulation cannot show it, because
every register samples one value.

The fix keeps both registers out of the core reset. They are loaded when a
command is decoded or the idle check fails, and a core reset holds them, so
every fabric register that reads them at the acting edge takes the same
value. The constraint's comment (``sdc/drb_top_crossings.sdc``) and the
qualified crossing's reason now say that the values are held through a core
reset too, and the interface (Fabric reset) says what a read cut by core
reset returns. The block's other crossing that several registers read on one
handshake, the command taken into ``cmd_*`` and ``late_tag_cmd_q`` on the
synchronized request, changes only at ``xfer_start``, which waits for the
core side's idle status, so no reset of either domain changes it while it is
read.

The test is a phase of the register block's unit testbench
(``tests/unit/drb_ahb_regs_tb.sv``, ``core_reset_race``). Core reset lands at
each core edge of the last two fabric cycles before the fabric side acts on
the acknowledge, and once after it, for a LATENCY write that fails its idle
check and for a LATENCY read. At the acting edge a model of the F_REQUEST
branch gives each of the four registers its next value from the values before
and after the reset; the bench checks that the RTL took the after-values and
writes each of 32 mixes into the registers. Every cut transfer must end with
one well-formed OKAY or ERROR, a cut read with ERROR or its value from before
the reset, and the next ID read must return 0x4452_4231.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``tests/unit/run_drb_top_units.sh``, seeds 1 to 3, both simulators
     - Former RTL
     - Release 2.0
   * - register block bench
     - FAIL: checked 3195 items, 247 errors
     - pass: checked 3195 items, 0 errors
   * - cut transfers with the reset before the acting edge
     - 329, all with a changed response
     - 327, none with a changed response
   * - errors by kind
     - ERROR without its first cycle 60, without its second 20, ID read
       returning 0 40, wrong OKAY read data 127
     - none

The cut read fails on the former RTL even with no mix: it returns 0, which is
neither the value from before the reset nor LATENCY's reset value. The
bench's check of the first unmapped offset had read 0x124, which has held
LATE_TAG since release 1.1, and now reads 0x128.

The partition's chain ends
--------------------------

The stitcher (``flow/scan_stitch.tcl``) and the check
(``scripts/check_floorplan.tcl``) know a synchronizer's first stage by data
from another clock's register or from a port in ``crossing_inputs``, which
named ``ts_gray*`` alone in the partition. ``rd_rst_n`` feeds
``u_rd_rst_sync_rd.stage_q[0]`` and ``u_rd_rst_sync_core.stage_q[0]``,
scanned flops, so a chain could have ended on either without ``scan/ends``
failing. The setting now names ``rd_rst_n`` too; no other asynchronous input
of the partition feeds a scanned synchronizer. The released partition's
chains end on neither flop (they are flop 71 of chain 1 and flop 133 of
chain 4), and with the new setting the stitcher writes the same chains and the
same scan DEF, so the partition's layout is release 1.0's (flow GDS digest
373f5f55) and, with its spares, release 1.2's (335498a2).

``make check-floorplan-case`` now ends one chain on the stage behind
``rd_rst_n`` and one on a stage behind ``ts_gray*``, and passes only when
``scan/ends`` fails naming both::

  former setting:  FAIL  scan/ends: ... {chain 4 (u_stamp.u_stamp_sync.stage_q\[0\]\[11\]$_SDFF_PP0_)}
                   check_floorplan did not fail ^FAIL  scan/ends: .*u_rd_rst_sync
  new setting:     FAIL  scan/ends: ... {chain 1 (u_rd_rst_sync_core.stage_q\[0\]$_SDFF_PP0_)} {chain 4 (...)}
                   check_floorplan failed the bad layout, as it must

The layout
----------

The top's floorplan stopped on the new RTL with "the bands need 0.140 um more
than the frozen die height". The return ports' logic grew from 1,201 to
1,203 um\ :sup:`2` (the late releases' tags), and the output band, rounded up to
whole rows at the band utilization of 50%, passed 17 rows. The band takes the
4.72 um left under the core's top in any case, so the check now holds the
band's unrounded need (4.59 um) to that height. The rest of the flow ran as
it stands. The top's spare stage placed 103 groups (98 on tiles, 5 added),
the farthest logic cell 23.60 um from one (limit 25), with 12,155 fill cells
giving way.

Sign-off
--------

Run 051 signed off the top's working build of cb8ba5e with ``--only
frozen,slack,electrical,crossings,equiv``: all five pass, with setup +38.8 ps
at SS and hold +11.5 ps (``runs/excerpts/051_top_checks.txt``). The own checks
passed on the same build.

Run 052, ``SIGNOFF_RECORD=1 make signoff`` from a clean clone of 7fe3ce0 with
an empty build folder and home, exited 1 after 122 minutes
(``runs/excerpts/052_signoff.txt``). The layouts equal the working build's
(top flow GDS digest a90f6dcd), and every step passed, the partition's
SIGNOFF PASS with 28 checks among them, but the top's sign-off, which passed
29 checks and failed clocks alone::

  FAIL  clocks       11 of 13 items passed, 4784 s
          fail slew/func/TT: 72.53 ps (at most 60), spare_088_sdfhx1_2/CLK; 18 of 8003 pins over

The spare stage hangs each spare flop on the clock net of the nearest
register. Along the east edge, from y = 0 to 110 um, the nearest register of
six groups was on one fabric clock leaf, ``clknet_leaf_10__06526_``, which
took 11 spare flops and their branches; the stage's own extraction gives its
spare flops 64 to 73 ps at TT. The stage now lets one clock net take at most
``spare_leaf_flops`` (4) spare flops, and a flop goes to the nearest
register whose net has room (commit e506d8d).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top's spare flops (stage's extraction, TT)
     - Run 052's layout
     - e506d8d
   * - clock nets that take spare flops
     - 84
     - 91
   * - most spare flops on one net
     - 11
     - 4
   * - worst spare clock pin slew
     - 73.1 ps
     - 41.3 ps

The partition's leaves held two spare flops at most, so its layout is
unchanged (GDS digest 335498a2).

Run 055, ``SIGNOFF_RECORD=1 make signoff`` from a clean clone of e506d8d with
an empty build folder and home, exited 0 after 108 minutes with every step
passing (``runs/excerpts/055_signoff.txt``): SIGNOFF PASS at both levels,
the own checks, the Gray-bus table, the spare check, the netlist simulation
(47 runs), the planted-fault cases and the hand-off views. Its top equals the
rebuilt working build (GDS digest 85d7a73c), and ``runs/signoff.csv`` holds
its recorded figures.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top
     - Release 1.2 (run 033)
     - Run 052
     - Run 055
   * - setup WNS at SS, hold WNS
     - +44.5 / +9.4 ps
     - +38.8 / +11.5 ps
     - +39.0 / +10.9 ps
   * - clock slew at TT (limit 60 ps)
     - pass
     - 72.53 ps, 18 pins over
     - pass
   * - flat timing, func setup / hold
     - +37.7 / +8.1 ps
     - +34.4 / +8.4 ps
     - +34.2 / +7.1 ps
   * - ``core_clk`` skew, top's own, SS
     - 73.5 ps
     - 46.9 ps
     - 44.2 ps
   * - fabric clock skew, SS
     - 13.2 ps
     - 41.8 ps
     - 22.2 ps
   * - Gray buses, worst delay / spread at SS
     - 561.8 / 68.9 ps
     - 466.0 / 60.4 ps
     - 466.0 / 60.4 ps
   * - IR drop (VDD), power
     - 1.05%, 167.5 mW
     - 0.75%, 167.7 mW
     - 0.75%, 167.7 mW
   * - synthesized cells (sign-off's count)
     - 31,228
     - 31,398
     - 31,398

What failed or went unchecked
-----------------------------

- Run 052 failed the top's clock slew, as above; run 055 passes.
- No ``--release`` run of release 2.0 was made; run 055 recorded the figures
  that one compares with.
- The core-reset race is shown by the unit testbench's model of the four
  fabric registers, not by a timing simulation of the layout; sign-off's
  crossings check takes the qualified crossing's stability from its reason.
- The partition's layout was not laid out again in effect: with the new
  setting its chains, scan DEF and final layout are release 1.0's and 1.2's.
