Integration
===========

``drb_top`` is a hard block of 525.96 x 190.08 um that serves four DDR5
subchannels. It sits between the memory scheduler, which feeds its west edge,
and the four PHYs, which feed its south edge. Returned lines leave on the north
edge, and the AHB-Lite registers and scan ports are on the east edge. The block
contains four copies of one hardened partition, ``drb_subch``, and 24 SRAMs.

This guide describes release 2.0. Both levels are laid out from the RTL,
which holds the LATE_TAG register (:doc:`interface`, Registers), and both
carry groups of spare cells for a later change in metal alone (see
`Spare cells`_). The partition's layout is release 1.2's, unchanged. The top
is a new layout with the same outline, pins and macro places as earlier
releases, but its cells, wiring, clock tree and timing differ, so replace
every view that you took from releases 1.0 to 1.3 with release 2.0's. The
hand-off views come from ``build/spare/handoff`` after ``make signoff``,
with a spare inventory for each level. The specification
(:doc:`specification`, Earlier releases) says what releases 1.1 to 1.3 were.

Figures below name the run that measured them. Run 055 is release 2.0's
release run, one ``make signoff`` from a clean checkout with the sign-off
command's whole runs at both levels, and "flat, run 055" is the project's
flat timing check on the same layouts (``runs/019_release_2_0.rst``,
``runs/excerpts``). A figure from an earlier release's layout says so.

Floorplan
---------

The block is four columns, one per subchannel, each following its data from
the DFI at the south edge to the return port at the north edge. The picture
shows the top of release 2.0 with its partitions, SRAMs, placed cells by unit,
spare and tie cells, and pins by edge, routing left out. The partition is
drawn alike in ``doc/images/drb_subch_release_2_0.png``.

.. image:: images/drb_top_release_2_0.png
   :alt: Top of release 2.0 with partitions, SRAMs, cells by unit, spare cells and pins by edge

Coordinates below are in um from the block's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Region
     - Position
     - Contents
   * - port strip
     - y 0 to 3.24, under the partitions
     - one buffer for every DFI, read clock and read reset port
   * - partitions
     - ``u_subch0`` to ``u_subch3`` at x 60.48, 164.59, 268.70 and 372.82,
       y 3.24, each 92.34 x 46.17, unrotated
     - capture, elastic buffer, line assembly and issue queue of one
       subchannel, with channels of 11.77 um between them
   * - control band
     - y 51.41 to 96.28
     - slot control, the line store's command registers and one tag SRAM
       (256x32, 8.36 x 42.00) per column at x 54.49 + 125.93N, y 54.00, and
       the AHB-Lite registers at the centre of the die
   * - SRAM row
     - y 98.28 to 182.28
     - five line SRAMs (256x128, 16.72 x 84.00) per column, column N from
       x 11.12 + 125.93N
   * - output band
     - y 184.28 to 189.00
     - the return port registers under their own column's pins
   * - west strip
     - x 1.08 to 11.12
     - scheduler interface
   * - east strip
     - x 514.84 to 524.88
     - AHB-Lite port buffers, the fabric clock's root and the scan port
       fan-out

The block's LEF blocks every layer from M1 to M7 over the whole die, so your
routing crosses the block on M8 and above. The top routes its own signals on
M2 to M7 and blocks M1 to M6 over each partition.

Pins
----

Every signal pin is 0.192 um long and stands on the die edge. The interface
specification (:doc:`interface`) gives each port's meaning and timing.

.. list-table::
   :header-rows: 1
   :widths: 10 46 14 22 8

   * - Edge
     - Ports
     - Layers
     - Span
     - Pins
   * - north
     - ``ret0`` to ``ret3`` (valid, late, 16 tag bits, 640 data bits), each
       over its own column in bit order
     - M5 and M7, alternating
     - x 14.27 to 511.70
     - 2,632
   * - north
     - ``core_clk``
     - M7
     - x 263.63
     - 1
   * - west
     - scheduler accept, issue and credit ports, subchannel 0 lowest
     - M4 and M6
     - y 0.64 to 95.63
     - 148
   * - west
     - ``core_rst_n``
     - M6
     - y 95.76
     - 1
   * - south
     - per subchannel N, ``dfiN_rddata``, ``dfiN_rddata_valid``, ``rd_clkN``
       and ``rd_rstN_n``, each under the partition pin that it feeds
     - M5
     - x 61.69 to 463.98
     - 1,304
   * - east
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M4 and M6
     - y 0.49 to 51.15
     - 99
   * - east
     - ``fab_clk``, ``fab_rst_n`` and the AHB-Lite ports
     - M4 and M6
     - y 51.23 to 95.89
     - 88

Each subchannel's DFI pins span the width of its partition, for example
x 61.69 to 151.64 for subchannel 0, with ``rd_clkN`` and ``rd_rstN_n`` in the
middle. Place each PHY under its own column.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 12 28

   * - Clock
     - Pin
     - Source
     - Period
     - Notes
   * - core
     - ``core_clk``, north
     - chip clock tree
     - 943.4 ps
     - Asynchronous to every other clock.
   * - read
     - ``rd_clk0`` to ``rd_clk3``, south
     - PHY of the subchannel
     - 1,250 ps
     - DDR5-6400 over 8. Asynchronous to ``core_clk`` and to each other.
   * - fabric
     - ``fab_clk``, east
     - AHB-Lite fabric
     - 2,500 ps
     - Asynchronous.
   * - scan
     - ``scan_clk``, east
     - tester
     - 10 ns
     - Used in shift mode only.

The block's trees start at its pins. Balance your ``core_clk`` tree to the pin,
and count the block's insertion to its port registers, which its timing views
carry as clock tree paths. The specification allows 600 ps of insertion to
every core register and 80 ps of skew in each domain, with 100 ps for
``core_clk`` through the hierarchy.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock, registers (flat, run 055)
     - Insertion SS / FF
     - Skew SS / FF
     - Limit
   * - ``core_clk``, all 16,320
     - 383.9 / 255.7 ps
     - 44.2 / 35.3 ps
     - 600 / 100 ps
   * - ``core_clk``, the top's 7,884
     - 383.9 / 255.7 ps
     - 44.2 / 35.3 ps
     - 600 / 80 ps
   * - ``core_clk``, each partition's 2,109
     - 376.0 to 380.5 / 236.6 to 241.6 ps
     - 8.9 / 8.4 ps
     - 600 / 80 ps
   * - ``rd_clkN``, 2,414 each
     - 230.5 / 144.6 ps
     - 9.4 / 7.3 ps
     - 350 / 80 ps
   * - ``fab_clk``, 119
     - 211.2 / 138.5 ps
     - 22.2 / 13.7 ps
     - none / 80 ps

The counts include the spare flops, which hang on the trees' leaves.
Insertion is the latest register's arrival from the pin. Sign-off measured the
``core_clk`` port registers within 28.4 ps of their mean at SS (limit 47.2 ps)
and a clock pin slew of 26.4 ps at TT (limit 60 ps) on release 1.0's top in
run 020. The partitions' core registers fall inside the spread of the top's
own registers at both corners, because the balance stage sets each partition
pin's delay on the routed layout, so the skew through the hierarchy equals the
top's own.

Port budgets
------------

The block's timing assumes these budgets outside it, counted from the mean
clock arrival at its port registers, except the DFI inputs, which are counted
from the ``rd_clkN`` pin because the PHY launches them with that clock.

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

Every scheduler and return port output comes straight from a register. With
these budgets the top's functional setup slack is +39.0 ps at SS and its least
hold slack +10.9 ps (run 055), and flat timing of the whole block gives
+34.2 ps of setup at SS and +7.1 ps of hold at FF (flat, run 055).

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
  report them, each at the edge for which you plan it (its accept edge plus
  the hold that you plan), not at the edge at which the issue port takes it.
  Count every issue, retries and refused issues included. For any two issues
  m < i planned for edges O_m and O_i, 2.65 x (i - m) - (O_i - O_m) <= B in
  core cycles, where a refresh pause of R cycles counts as R / 2.65 issues.
  Where DRAM timing spaces two lines further apart, as tCCD_L does, count that
  spacing in place of 2.65. B = 130 covers a burst of 200 issues at one per
  two cycles, and the specification (:doc:`specification`, Latency margin)
  shows the rule as a leaky bucket.
- Bound the delay that you plan from a read's accept to each issue of it whose
  line must leave valid by H cycles, and train with that delay, or add the
  difference to L (see `Training`_). An issue planned later than H after its
  accept can give a late release.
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
   your scheduler plans and B the backlog bound of your traffic, while the
   DRAM latency, from the issue handshake to the start of the ``rd_clk`` cycle
   that carries the burst's first phase, is at most 131 cycles. Up to that
   latency a wait behind a full issue queue only takes the place of DFI
   backlog, and beyond it each such wait adds to S. L must not exceed
   4,095, and a larger value ends with ERROR and leaves L unchanged. If it
   would, shorten the bursts that your scheduler allows, which lowers B, or
   the time that it may hold a read, which lowers H.

LATE_COUNT should then stay at 0 in operation. A rising LATE_COUNT means that
the traffic broke the backlog rule, that an issue's delay and backlog together
passed S, or that the DRAM latency grew beyond the training. LATE_TAG holds
the tag of the first late release since core reset or since you last wrote
it, so you can find the read that missed, and its bit 30 shows that a later
one followed. Write it to arm it for the next one.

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

The shift constraints assume that the tester changes every input between 1 ns
and 4 ns after the ``scan_clk`` edge at the pin and strobes every output from
4 ns before the next edge. Drive ``scan_en`` and ``test_mode`` as static
levels, since they are held by case analysis in both modes. In shift, flat
timing gives +4,616.3 ps of setup at SS and +8.4 ps of hold at FF (flat, run
055). Every chain shifted through in the project's scan shift
simulation of the same layouts, and held its last bit on its output outside
shift.

The RTL ties every scan output to 0. What a stitched netlist shows on them in
each mode is given in :doc:`interface` (Scan).

Power grid and IR drop
----------------------

The top's supply pins are its M7 straps, which run the full height of the die:
50 for VDD and 51 for VSS, 0.544 um wide, each net at a pitch of 10.8 um (VSS
from x 2.81, VDD from x 3.48). Connect your grid to every strap from M8. Below
them the top has M5 and M6 straps at a 5.4 um pitch, and M5 straps at 2.7 um
over each SRAM, which cross the macro's M4 supply bars. Each partition's M6
straps, at 5.4 um, are its supply pins, and the top's M7 straps cross them.

The requirement allows a static drop of 3% per rail. Because the drops of the
two levels add, the limit is shared out as 1.0% in each partition and 2.0% in
the top. The drop of your grid up to the block's M7 straps is not part of
these figures, so your chip budget must add it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Worst rail
     - Limit
     - Run
   * - partition
     - 0.18%
     - 1.0%
     - 055
   * - top
     - 0.75%
     - 2.0%
     - 055

Sign-off computed these drops from its own power figures on the workload run,
4.61 mW for one partition and 167.7 mW for the top (run 055,
``runs/signoff.csv``). The plan assumed 3 mW for each 256x128 SRAM and 1 mW
for each 256x32 SRAM, 64 mW in all.

Crossings and Gray buses
------------------------

Every signal that crosses between clocks inside the block ends in a
synchronizer, travels as a Gray-coded bus, or is held stable while the other
side reads it. The block's constraints bound each crossing from its launch to
the first synchronizer stage with a ``set_max_delay`` of 700 ps that ignores
clock latency, and cut its hold check. The Gray buses (the timestamp copy of
each partition and the elastic buffer's write pointer) must also keep the bits
of one bus within 150 ps of each other. The project's Gray-bus table measured
the worst bus at 466.0 ps of delay and 60.4 ps of spread at SS (run 055,
:doc:`gray_bus_table`).

When you time the chip with the block's netlists and parasitics, keep these
rules:

- Read the block's exceptions from its SDC files, and do not declare the
  block's clocks asynchronous with ``set_clock_groups``, because that also
  drops the 700 ps bounds on the crossings inside.
- Time ``core_rst_n``, ``fab_rst_n`` and each ``rd_rstN_n`` as asynchronous
  inputs. The block bounds each from its pin to the first synchronizer stage
  (700 ps with an input delay of 0), and your reset tree needs no timing to
  the pin, only a clean edge.
- Deliver ``rd_clkN`` from the PHY that launches ``dfiN_*``, as that clock or
  its phase, and keep the DFI inputs within 500 ps after the ``rd_clkN`` edge
  at the pins. The block repairs DFI hold against its own capture insertion
  with an input delay of 0, so no DFI bit may change before its clock edge at
  the pins.
- Time the scheduler, return and AHB-Lite ports against the budgets above.
  The timestamp copies and write pointers never leave the block, so no chip
  path joins a Gray bus.

The timing views leave out exceptions that are given with ``-through`` or
``-to``, which makes them tighter than the constraints on those paths.

Estimates
---------

The kit's SRAMs have a typical Liberty view only, which the block times at
every corner, with a further derate of 10% early and late. The kit also ships
no SRAM layout. These figures rest on those views and are therefore estimates:

- the slacks of every path into or out of an SRAM pin, at SS and FF, in the
  top's sign-off and in flat timing
- the top's power and its IR drop (`Power grid and IR drop`_), since the
  SRAMs' share of the power comes from their views
- the plan's SRAM power of 3 mW and 1 mW per macro
- the SRAMs' input hold of 50 ps, which the top's tree meets by clocking the
  SRAMs 50 to 100 ps ahead of the registers around them

DRC and LVS of the top see each SRAM as its LEF abstract, an empty cell in the
GDS.

Spare cells
-----------

Each level's hand-off views hold ``LEVEL_spares.csv``, the inventory of its
spare and tie cells as ``scripts/check_spares.py`` reads them from the final
DEF: instance, cell, lower-left corner in um, orientation, group, the unit
among whose cells the group stands, state (``spare``, ``tie`` or ``used``)
and the net on each input. The partition has 15 groups and the top 103; each
group holds two scan flops (``SDFHx1``), inverters, buffers, NAND, NOR, AND,
OR, AOI, OAI, and-or, XOR and XNOR gates in RVT, six ``TIELOx1`` and one
``TIEHIx1`` (specification, Spare cells). Every logic cell lies within 15 um
of a group in the partition and within 25 um at the top. A spare inside the
partition serves all four placed copies, and a change there changes all
four.

Release 2.0 uses no spare: the inventory lists every spare as ``spare`` and
every tie cell as ``tie``. A later change marks each spare that it uses as
``used``, with the function that it then serves (the new register, or the
gate and the net that it drives), and the spare check counts the free spares
by type and by group and gives the farthest logic cell from a group that
still has free spares. Of the 206 spare flops at the top, 146 hang on ungated
``core_clk`` leaves, and only these can take a new core register
(specification, Spare cells).

A metal-only change uses the inventory so:

1. Pick the spares from the groups nearest the logic that changes, in the
   unit that the inventory names; keep to cells in the ``spare`` state.
2. Disconnect each spare input that the change needs from its tie net, and
   connect it and the spare's output to the change's nets. Leave unused
   inputs on the tie net, and a tie cell on at least one load.
3. A spare flop is already clocked from a clock net near it (its ``CLK``
   input in the inventory). Keep it there: use only a flop whose leaf is an
   ungated leaf of the register's domain, since moving clock pins in metal
   changes the leaves' loads, and with them setup and hold across the level.
   Its scan input and enable are tied low, so it is on no scan chain; stitch
   it into a chain in the same change, ahead of a neighbouring register of
   its domain, or list its fan-in and fan-out as untested by scan.
4. Place the change's gates along the line from each path's source register
   to its endpoint, and give every run of more than 60 um a spare ``BUFx4``
   by its driver and one every 100 um: every spare gate is x1, and release
   1.3's budget gave a ``BUFx4`` 9.0 ps per 10 um at that spacing on M4 and
   M5 at SS (``runs/018_release_1_3_metal.rst``).
5. Route only the changed nets, with the spacing rule of the spare stage
   beside clock nets, and take out no cell, fill or tap: sign the change off
   with ``[frozen]`` keeping ``base_layers`` (and ports, pins, pin order,
   outline, placement and clock tree) against release 2.0's final DEF.
6. A used spare keeps its name; the spare check then lists it as ``used`` and
   holds only that its inputs are connected.

Hand-off views
--------------

``make signoff`` writes release 2.0's views from the layouts with spare
cells into ``build/spare/handoff/drb_subch`` and
``build/spare/handoff/drb_top``, each with a ``manifest.txt`` that lists every
file with its size, its SHA-256 and what it holds. The step fails if any view
is missing or empty, if a view names another design, or if a flat SDC file
reads differently from the sign-off constraints that it came from. ``make
handoff`` writes the same views, without the spare inventory, of the flow's
layouts into ``build/handoff``. It builds each level to its final layout and
abstract first, or with ``HANDOFF_FLOW=no`` takes the layouts that the build
folder holds, and ``make handoff-case`` shows each check failing on a planted
fault.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout. The top's GDS holds the partition's final layout merged in,
       and its SRAM cells are empty.
   * - ``LEVEL.lef``
     - Abstract with pins, obstructions and the supply pins.
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C).
   * - ``LEVEL.v``
     - Routed netlist with the scan chains stitched, without fill and tap
       cells.
   * - ``LEVEL_SS.spef``, ``LEVEL_FF.spef``
     - Extracted parasitics for SS and FF.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Sign-off constraints of the ``func`` and ``shift`` modes, one
       self-contained file each.
   * - ``LEVEL_spares.csv``
     - The spare cell inventory (`Spare cells`_).

GDS
   Merge ``drb_top.gds`` into your layout as one cell. It already holds four
   placements of ``drb_subch``, so you need no partition GDS of your own.
   The SRAM cells ``fakeram_256x128`` and ``fakeram7_256x32`` are the kit's
   fakeram abstracts and stay empty, so replace them with your memories'
   layouts before your chip's DRC and LVS.

LEF
   Place ``drb_top.lef`` as a block. Its obstructions cover M1 to M7 over the
   whole die. ``drb_subch.lef`` is needed only to time or check the top by
   itself.

Liberty
   Each view holds the whole level as one cell, written from the routed
   layout with its propagated trees and extracted parasitics, in a session
   that read only that corner's libraries. The views are written without
   input drivers, so your timing gives the input transitions, and with
   ``test_mode`` and ``scan_en`` free, so one view serves both modes. The
   clock arcs carry the block's insertion, which your clock tree must balance.

Netlist
   ``drb_top.v`` instantiates ``drb_subch`` four times and the SRAMs by their
   kit names, so simulate it with ``drb_subch.v``, the kit's cell models and
   models of the SRAMs (``tb/models``). Fill and tap cells are left out.

SPEF
   Each level's file covers its own nets, and the top's file stops at the
   partitions' pins. For flat timing read the top's file, then the
   partition's once for each instance with ``read_spef -path u_subchN``. The
   kit has one set of extraction rules, which the flow and sign-off take at
   both corners, so ``LEVEL_SS.spef`` is the finish stage's extraction and
   ``LEVEL_FF.spef`` is extracted again from the final layout with the same
   rules and RC settings. The two files are equal, as the manifest's hashes
   show.

SDC
   Each file is the level's sign-off constraints of one mode, with every file
   that they source written in its place. Sign-off counts the port budgets
   from the register nearest the mean clock arrival, which a procedure of the sign-off constraints finds on
   the layout in each session. In the hand-off files a small table takes its
   place and names that register for each clock, chosen on the routed layout
   at SS and FF together. Sign-off times one corner a session and may take
   another register near the mean at each. The files name the block's
   internal pins, so read them with the block's netlist, and read the
   partition's files only to time the partition by itself.
