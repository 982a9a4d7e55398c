Integration
===========

``drb_top`` is a hard block of 525.96 x 190.08 um that serves four DDR5
subchannels. It sits between the memory scheduler, which feeds its west edge,
and the four PHYs, which feed its south edge. Returned lines leave on the north
edge, and the AHB-Lite registers and scan ports are on the east edge. This page
gives what you must provide and keep to when you place it in the chip.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 12 34

   * - Clock
     - Pin
     - Source
     - Period
     - Notes
   * - core
     - ``core_clk``, centre of the north edge
     - chip clock tree
     - 943.4 ps
     - Reaches every core register in 600 ps, partitions included, with 100 ps
       of skew across the hierarchy. Balance your tree to the pin.
   * - read
     - ``rd_clk0`` to ``rd_clk3``, south edge under each partition
     - PHY of the subchannel
     - 1,250 ps
     - DDR5-6400 over 8. Asynchronous to ``core_clk`` and to each other.
       350 ps insertion inside.
   * - fabric
     - ``fab_clk``, east edge
     - AHB-Lite fabric
     - 2,500 ps
     - Asynchronous.
   * - scan
     - ``scan_clk``, east edge
     - tester
     - 10 ns
     - Used in shift mode only.

The block's timing assumes these budgets outside it, taken from the mean clock
arrival at its port registers, except the DFI inputs, which are taken from the
``rd_clkN`` pin.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Interface
     - Budget outside the block
   * - scheduler
     - 613 ps input delay and 613 ps output delay (65% of the core period)
   * - return ports
     - 425 ps output delay
   * - DFI
     - 500 ps input delay against ``rd_clkN``, minimum 0
   * - AHB-Lite
     - 1.25 ns input and output delay

The static IR drop budget of 3% is taken inside the block, 1.0% in each
partition and 2.0% in the top. The drop of the chip's grid up to the block's
boundary comes on top of it. The SRAM power figures behind it (3 mW per 256x128
and 1 mW per 256x32 macro) are estimates.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Reset
     - Minimum low time
     - Rules
   * - ``core_rst_n``
     - 8 cycles of a running ``core_clk``
     - Asserted asynchronously, released through a synchronizer. A drain
       window of 4,096 core cycles follows, in which both scheduler ports stay
       not ready and no DFI data is captured. Every read issued before the
       reset must return its data, or be dropped by the PHY, before the window
       ends. ``sch_iss_ready`` rises about 12 cycles after ``sch_acc_ready``,
       once each read side has come out of reset.
   * - ``rd_rstN_n``
     - 8 rising edges of ``core_clk`` and 8 of ``rd_clkN``
     - Synchronized on both edges. Touches subchannel N only. The PHY must
       return no data for reads issued before or during its reset.
   * - ``fab_rst_n``
     - 8 cycles of a running ``fab_clk``
     - Asserted asynchronously, released through a two-stage synchronizer.
       ``ahb_hreadyout`` stays high in reset, as AHB-Lite requires. The
       block's fabric reset ends two ``fab_clk`` edges after ``fab_rst_n``
       rises, one more if the rise is not synchronous to ``fab_clk``. Start no
       transfer to the block before then, because such a transfer is lost.
       A transfer after it may wait in its data phase until the core side has
       finished a request that the reset cut.

The resets may be asserted and released in any order. At power-up, assert
all three and run ``core_clk`` and every ``rd_clkN`` during core reset. A read
clock that is stopped through core reset is brought in by the clear handshake
once it runs, and its subchannel takes no issue until then. Keep ``test_mode``
and ``scan_en`` at 0 in functional operation. Poll BLOCK_STATUS bit 0, or watch
``sch_acc_ready``, to see when the drain window has ended.

Scheduler
---------

Your scheduler must keep to these rules for each subchannel. The interface
specification (:doc:`interface`) gives them cycle by cycle.

- Count your accepts since the end of core reset. The accept count modulo 256
  is the read's slot.
- Take at most one accept and one issue every two cycles, four cycles between
  accepts with TRAIN set. Ready enforces this, and your pick loop can plan on
  it.
- Use the credits. The count seen at edge n already excludes every accept up
  to edge n-4, so subtract your own accepts at edges n-3 to n-1 to know how many
  accepts you may still make.
- Report issues in the order in which you send the reads to DRAM. DRAM must
  return the data of one subchannel in that order.
- Issue only accepted, unreleased slots, and never in the cycle of the slot's
  own accept. Any other issue is counted as an error, and its data is
  discarded.
- A retry is a second issue of an unreleased slot, and a slot may have at
  most two issues outstanding. An issue counts as outstanding until port edge
  e+7, where e is the last core edge at or before the ``rd_clk`` edge at which
  the block registers the last DFI phase of its burst. A third is an issue
  error, and so is an issue made at port edge A+L-8 or later. A retry made in
  time whose data misses the cut-off gives a late release.
- Keep the DFI backlog within B, counted over issues in the order in which you
  report them. Count every issue, retries and refused issues included. For any
  two issues m < i at port edges I_m and I_i,
  2.65 x (i - m) - (I_i - I_m) <= B in core cycles, where a refresh pause of R
  cycles counts as R / 2.65 issues. Where DRAM timing spaces two lines further
  apart, as tCCD_L does, count that spacing in place of 2.65. B = 130 covers a
  burst of 200 issues at one per two cycles, and the specification
  (:doc:`specification`, Latency margin) shows the rule as a leaky bucket.
- Bound the delay from a read's accept to each issue of it whose line must
  leave valid by H cycles, and train with that delay, or add the difference
  to L (see `Training`_). An issue made later than H after its accept can
  give a late release.
- After a read-clock reset, the slots reported lost can be issued again while
  they are unreleased.

Training
--------

Train each subchannel after reset, before it carries traffic that must be
cycle-exact, and again whenever the DRAM timing changes.

1. Stop traffic on the subchannel and wait until its STATUS bit 18 (idle) reads
   1.
2. Write 1 to CTRL to set TRAIN. An ERROR response means that the subchannel
   was not idle, and nothing changed.
3. Run read traffic that reaches the worst latency of the system, refresh
   included. Issue every training read H_T cycles or more after its accept,
   ideally at your scheduler's worst delay H, and keep the issues within the
   backlog rule. The block spaces the accepts four cycles apart, but the
   issues can still build a backlog, through retries, refused issues, refresh
   or reads held back and issued together. Such a backlog only raises MAXLAT,
   which is safe but costs latency.
4. Stop the traffic, wait for STATUS bit 18 again, and read MAXLAT.
5. Write 0 to CTRL to clear TRAIN.
6. Write L = MAXLAT + 23 + (S - H_T) to LATENCY, where 23 is the block's
   margin K from the specification (Latency margin), S the largest sum, over
   your scheduler's issues, of an issue's accept-to-issue delay and the DFI
   backlog at it, and H_T the shortest accept-to-issue delay that it used in
   training. S is at most H + B, with H the longest accept-to-issue delay that
   your scheduler allows and B the backlog bound of your traffic. An issue
   that waits behind a full issue queue gains delay and loses backlog by as
   much, so in full-rate bursts S can lie well below H + B. L must not exceed
   4,095, and a larger value ends with ERROR and leaves L unchanged. If it
   would, shorten the bursts that your scheduler allows, which lowers B, or
   the time that it may hold a read, which lowers H.

LATE_COUNT should then stay at 0 in operation. A rising LATE_COUNT means that
the traffic broke the backlog rule, that an issue's delay and backlog together
passed S, or that the DRAM latency grew beyond the training.

Scan
----

The block has 48 scan chains. Shift runs with ``test_mode`` = 1 and
``scan_en`` = 1 at ``scan_clk`` of 100 MHz. A clock multiplexer at the root of
every domain then selects ``scan_clk``, and the reset synchronizers hold their
outputs released. Functional mode has both inputs at 0. Shift is the only
timed test mode. In a capture cycle at ``scan_clk``, the paths inside one
domain are covered by the functional timing, but the paths between domains are
not timed, so the test program must mask the captures across them.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Chains
     - Ports
     - Registers
   * - top
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 15 chains in the top's core domain and 1 in its fabric domain
   * - partition N (N = 0 to 3)
     - ``scan_in[16+8N +: 8]``, ``scan_out[16+8N +: 8]``
     - 4 chains in the partition's core domain and 4 in its read domain,
       wired straight to the top's ports

No chain mixes two functional domains, so the chains need no lockup latches.
Chain lengths are balanced within 10% inside each domain. The reset
synchronizers' flip-flops are not scanned.

The RTL ties every scan output to 0. What a stitched netlist shows on them in
each mode is given in :doc:`interface` (Scan).

Hand-off views
--------------

The Makefile builds every view from a clean checkout, for the partition
(``drb_subch``) and the top (``drb_top``).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - Layout, the top merged with the partitions and the SRAM macros.
   * - LEF
     - Abstract with pins, obstructions and the power pins.
   * - Liberty
     - Timing views at the slow corner (SS, 0.63 V, 100 C) and the fast corner
       (FF).
   * - netlist
     - Verilog netlist after routing, with the scan chains stitched.
   * - SPEF
     - Extracted parasitics at the slow and fast corners.
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes.

The kit's SRAM views are typical only, so timing and power figures that rest
on them are estimates.
