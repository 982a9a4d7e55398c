Release 1.2: spare cells in both levels
=======================================

Release 1.2 puts groups of spare cells into the released layouts of both
levels, so that the next change can be made in metal alone and signed off
with ``[frozen]`` keeping ``base_layers`` against release 1.2. ``make
signoff`` builds release 1.0 and release 1.1 with the flow as released, and
``make release-1.2`` adds the spares to release 1.0's partition and to
release 1.1's ECO top by the spare stage (``flow/spare_eco.tcl``, settings in
the Spares section of ``flow/drb_subch.tcl`` and ``flow/drb_top.tcl``;
specification, Spare cells). Neither level is synthesized, placed or routed
again.

The spare stage
---------------

The stage reads a level's final database, cuts its core into tiles, places a
group of 30 cells (23 spares, six ``TIELOx1`` and one ``TIEHIx1``,
3.295 um\ :sup:`2`) per tile
with logic, each cell on the free fill sites nearest the group's point,
takes out the fill under them, ties every spare input to a tie cell of its
group, hangs each spare flop's clock pin on the clock net of the nearest
register, routes the new nets and the nets that the settings name under the
spacing rule ``spare_space``, refills and writes the database that the
finishing stage reads. Every released cell keeps its place and master: the
frozen check finds no cell moved, resized or removed at either level.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Spare stage (run 033)
     - Partition
     - Top
   * - logic cells
     - 14,733
     - 43,603
   * - tiles with logic, pitch
     - 15 of 5 x 3, 18.38 um
     - 97 of 17 x 6, 32.53 um
   * - groups added to cover the rest
     - 0
     - 6
   * - groups, spare and tie cells
     - 15, 450
     - 103, 3,090
   * - fill cells that gave way
     - 1,811
     - 12,138
   * - tie nets; clock nets that took spare flops
     - 90; 21
     - 618; 91
   * - detailed route, last violations
     - 0
     - 0
   * - farthest logic cell from a group (limit)
     - 12.06 um (15)
     - 23.98 um (25)
   * - spare and tie area, share of standard-cell area
     - 49.43 um\ :sup:`2`, 1.86%
     - 339.39 um\ :sup:`2`, 5.15%
   * - leakage of the spares at TT (kit Liberty, state mean)
     - 25.9 nW
     - 177.5 nW

At the top, tiles whose centre lies over a partition, an SRAM or an empty
channel put their group at their logic cell nearest the centre, which left
logic more than 25 um from a group in six places; six groups were added at
the farthest cells, five in the return ports' band along the north edge
(y = 185.5 to 186.8 um) and one at the foot of column 3's SRAM row
(428.8, 95.0 um).

Hold at the top
---------------

Release 1.1 lost 1.8 ps of hold at FF on ``sch_acc_tag[44]`` into
``u_sched_if.acc_tag_q0[44]`` to coupling from four of its repair nets
(``net17482``, ``net17485``, ``net17491``, ``net17496``) that ran on M6
beside the core clock trunk ``clknet_2_0_0__06113_`` (``016_release_1_1_eco.rst``).
The spare stage routes those four again from scratch, and every net that it
routes, under the rule ``spare_space`` (``spare_route_spacing`` in the
settings: twice the layer's spacing on M1 to M3, four times on M4 to M7), so
that none of them runs on the tracks beside another wire. The trunk's wiring
is the same in the final DEFs of releases 1.0, 1.1 and 1.2. In sign-off's FF
extraction of the three layouts (runs 032 and 032a, ``--only parasitics`` and
``--only slack``; release 1.1's from ``016_release_1_1_eco.rst``):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ``clknet_2_0_0__06113_``, FF
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - total capacitance
     - 31.09 fF
     - 32.05 fF
     - 31.80 fF
   * - coupling
     - 3.40 fF
     - 5.65 fF
     - 3.40 fF
   * - grounded
     - 27.69 fF
     - 26.40 fF
     - 28.40 fF
   * - least hold at FF (sign-off)
     - +9.6 ps
     - +7.8 ps
     - +9.4 ps

The coupling is back to release 1.0's, and the least hold at FF is +9.4 ps
on the same path (+9.351 ps against +9.571 ps), 1.6 ps better than release
1.1's and 0.2 ps short of release 1.0's. Stage by stage against release 1.0's
report on the same path (run 032a):

- The capture clock arrives 1.6 ps later (0.2301 to 0.2317 ns): 0.8 ps in
  ``clkbuf_2_0_0__06113_``, whose load rose from 34.93 to 35.64 fF, and
  0.9 ps in that net's wire to ``clkbuf_3_0_0__06113_``. The rest of the
  branch is equal to 0.1 ps.
- The port budget's reference register arrives 1.4 ps later (0.2183 to
  0.2197 ns): since release 1.1 it is ``u_return_port3.ret_valid`` in place of
  ``u_return_port2.ret_tag[11]``, as the mean arrival over the return port
  registers moved with release 1.1's new flops; this shift is release 1.1's
  and unchanged here. The data path is 34.5 ps in both.

What still costs the 0.2 ps is the trunk's grounded capacitance, 0.71 fF
above release 1.0's with its coupling equal. The four rerouted nets no longer
run beside the trunk on M6 (``net17482`` now runs at y = 88.720 and
89.232 um against the trunk's run at 89.040 um, and climbs to M7 between),
but which neighbour gives the extra grounded capacitance was not traced. The
root net ``clknet_0__06113_`` also gained 1.13 fF of coupling, to
``net17676``, a net of release 1.1's repair, but it is common to both ends of
the path and moves neither.
Crosstalk is not counted by sign-off.

Clock load and skew
-------------------

A spare flop's clock pin joins the clock net of the nearest register, so it
is a clocked register in every timing view: with the pins tied to the
group's tie net instead, the timer's setup check on the partition reports
"There are 30 unclocked register/latch pins" (``make spare-clock-tied``),
and sign-off's constrained check asks that check to be clean. The cost is one
``SDFHx1`` clock pin on 21 leaf nets in the partition (30 flops) and 91 at
the top (206 flops, 23 of them on fabric clock leaves), and the wire from the
leaf to the group. The clock nets that took spare flops were routed again
under the stage's rule; every other clock net keeps its wiring.

- Partition (working build, ``make check-targets``): core_clk 2,109
  registers, insertion 199.2 ps, skew 8.9 ps; rd_clk 2,414 registers,
  insertion 209.0 ps, skew 9.4 ps (release 1.0: 199.1 ps and 9.1 ps for
  core_clk, 208.9 ps and 9.4 ps for rd_clk).
- Top's own core_clk (working build, ``make check-targets``, which now names
  the registers at both ends): 7,879 registers, insertion 427.3 ps, skew
  73.5 ps at SS, against 423.5 ps and 70.2 ps in release 1.1. The latest
  arrivals are spare flops (``spare_041_sdfhx1_1``, ``spare_046_sdfhx1_1``,
  396.2 ps) at the far ends of their leaves; the earliest are the return port
  registers of column 1 (322.7 ps), as in release 1.1 (322.7 to 323.4 ps). The stage uses 3.3 ps of the
  9.8 ps that release 1.1 left under the 80 ps limit, and 6.5 ps remain.
- Fabric clock at the top: 119 registers, skew 13.2 ps against 1.9 ps, its
  latest arrivals being spare flops too; its limit is 80 ps.

The spare flops take no part in any function while unused, but they are
registers, and the skew figures count them.

Cells of release 1.1 far from their connections
-----------------------------------------------

Release 1.1's placement left 107 of its new cells more than 12 rows from the
place where its script first put them. The spare stage measures, on the
released top with its extraction, each cell that release 1.1 added against
the mean of the pins that it connects to, and the least setup slack through
any of its pins (``build/spare/drb_top/far_cells.rpt``): 307 cells lie more
than 12 rows (3.24 um) from that mean, up to 331.8 rows (89.6 um, the
``late_tag_east_q`` copies by the east pins), and none has less than 50 ps of
setup slack. The least is +125.8 ps (``eco_cell_236``, an ``OA332x1`` of the
read-data select), and 4 are on no constrained path (scan-enable slew
buffers). So no such cell lies on a path within 50 ps of the period, and the
stage, which moves no released cell, leaves them where they are.

Clock leaves at the top
-----------------------

A spare flop joins the clock net of the register nearest to it, and the
stage routes that leaf again from scratch. In the partition the groups stand
among registers, and the 21 leaves gained 0.18 fF median and at most 0.60 fF of
capacitance (finish stage's extraction). At the top many groups stand where
no register is near, among the buffers of the SRAM channels and of the port
strip along the south edge (``spare_075`` at y = 0.27 um): half
of the 206 spare flops are more than 10 um from the nearest register on their
leaf, and up to 61.0 um (``spare_075``). Of the 91 leaves, 24 gained more than
3 fF, up to 10 fF (``clknet_leaf_156__06113_`` from 2.56 to 10.10 fF), and
their registers' clock arrives later. That leaf clocks six launch registers
of the Gray timestamp copy for column 1 (``u_timestamp.gray_q1``, bits 0, 1,
2, 8, 9 and 10), whose clock arrives 11 ps later at SS (364.1 to 375.3 ps),
and whose delay from that edge to the partition's first stage grew by 8.6 to
13.0 ps as well (not split further; the leaf's slower edge is the likely
part). The Gray-bus table's ``timestamp1`` row went from 533.8 ps delay and 43.9 ps
spread at SS (release 1.1, the same check on the working build's release 1.1
layout) to 546.8 and 67.9 ps (run 033), against limits of 700 and 150 ps.
Every row passes. The stage should have hung a spare flop only on a leaf that
has a register within a few microns, and left flops out of groups with none,
or added the new pin to the leaf's wiring without routing the whole leaf
again; release 1.2 keeps this cost, and a later spare stage should mend it.

Sign-off
--------

Run 031, the partition's whole sign-off on the working build (commit
64e28db's files), passed 28 checks and failed ``record`` alone, since
``runs/signoff.csv`` had no row for the new configuration yet. A first
``--only frozen,structure`` run with the fill that gave way listed in
``frozen.except`` failed ``listed`` (1,811 names that match no change): the
frozen check leaves fill out of its placement comparison, so the generated
list names only the spare and tie cells, with the count of fill cells in a
comment. Run 032, ``--only slack,frozen,structure`` on the working build's
top, passed all three (hold at FF +9.351 ps). Run 032a gave release 1.0's
top ``--only parasitics`` and ``--only slack`` on the working build, for the
comparison above. A like ``--only parasitics`` run of release 1.1's top (run 036a)
was stopped by hand before its verdict; release 1.1's trunk figures come from
``016_release_1_1_eco.rst`` instead.

Run 033 is one ``SIGNOFF_RECORD=1 SIGNOFF_RUN=033 make signoff`` from a clean
clone of commit 63c4e1f, with an empty build folder and an empty home folder;
it exited 0 after 2 h 2 min (``runs/excerpts/033_signoff.txt``)::

  layout@drb_subch       PASS         63
  layout@drb_top         PASS        389
  eco@drb_top            PASS        234
  eco-except             PASS          0  new registers of 3 names and 412 removed cells listed
  spare@both             PASS        263
  spare-except@drb_subch PASS          1  450 spare and tie cells by pattern and 1811 fill cells listed
  spare-except@drb_top   PASS          0  3090 spare and tie cells by pattern and 12138 fill cells listed
  signoff@drb_subch      PASS        519  SIGNOFF PASS drb_subch-spare: 28 passed
  verify                 PASS        662  verify: all passed
  gray-bus-doc           PASS          0  16 rows, 0 failed
  check-spares           PASS         26  SPARES PASS
  netlist-sim            PASS        698  NETLIST SIM PASS (47 runs)
  verify-cases           PASS        410  verify-cases: all passed
  check-spares-case      PASS         10  spare check failed the missing group and the floating input, as it must
  netlist-sim-case       PASS        541  netlist simulation failed the inverted register, as it must
  handoff                PASS         54  views of drb_subch drb_top in build/spare/handoff
  signoff@drb_top        PASS       5851  SIGNOFF PASS drb_top-spare: 30 passed
  signoff: every level and check passed

The rebuilt release 1.0 partition has GDS digest 373f5f55... as release 1.0,
and the release 1.1 top the DEF of run 029 (980e5f34...). The spare stage gave
the same final DEFs and GDS digests as the working build (partition DEF
af12d72a..., top DEF 98ae14c7..., top GDS digest ed2de294...), so runs 031
and 032, the pictures and the reports of the working build (``make
ahb-paths``, the far-cell report, the named skew ends) hold for run 033's
layouts. The record wrote both levels' figures into ``runs/signoff.csv``.

Frozen figures (``[frozen]`` keeping ports, pins, pin order, outline,
placement, clock tree and logic, with ``spare_*`` excepted):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Frozen
     - Partition against release 1.0
     - Top against release 1.1
   * - items
     - 8 of 8 pass
     - 8 of 8 pass
   * - cells added, removed, resized, moved
     - 435, 0, 0, 0
     - 2,987, 0, 0, 0
   * - nets rerouted
     - 400
     - 1,486
   * - spare flops allowed on the clock tree and in logic
     - 30
     - 206

The checker counts 435 and 2,987 added cells where the stage added 450 and
3,090: the tie-high cells, whose output is open, are not among them (15 and
103). Equivalence passed against each start's synthesized netlist with the
spare flops in the layout, so no ``tool:`` item was needed.

Release checks
--------------

Once run 033 had ended, ``signoff run --release`` ran on its build at both
levels, the partition's (run 034) beside the top's (run 035). Run 034 gave
SIGNOFF PASS with 29 checks, the 28 of the whole run and ``record``, whose 16
figures were all within those that run 033 recorded
(``runs/excerpts/034_partition_release.txt``). Run 035 gave SIGNOFF PASS with
31 checks, ``record`` 16 of 16 among them, in 1 h 21 min: setup +44.5 ps at
SS, hold +9.4 ps at FF, power 167.5 mW, static IR drop 1.05% on VDD, DRC and
routing with no violation (``runs/excerpts/035_top_release.txt``).

Before and after
----------------

Release 1.1 is run 029 (its figures in ``016_release_1_1_eco.rst``), whose
partition is release 1.0's; release 1.2 is run 033. Leakage and the IR drop
of release 1.2's top come from its ``--release`` run (run 035) on run 033's
build, leakage of release 1.1's top from ``--only power`` on the working
build's identical release 1.1 layout (run 036), and leakage of the release
1.0 partition from ``--only power`` on the working build (run 032b).

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 13 13

   * - Figure
     - Limit
     - Partition 1.0/1.1
     - Partition 1.2
     - Top 1.1
     - Top 1.2
   * - setup WNS at SS (sign-off)
     - >= 0
     - +71.7 ps
     - +71.9 ps
     - +46.0 ps
     - +44.5 ps
   * - hold WNS at FF (sign-off)
     - >= 0
     - +8.5 ps
     - +8.5 ps
     - +7.8 ps
     - +9.4 ps
   * - flat timing, func: setup SS / hold FF
     - >= 0
     -
     -
     - +37.5 / +8.3 ps
     - +37.7 / +8.1 ps
   * - flat timing, shift: setup SS / hold FF
     - >= 0
     -
     -
     - +4,656.6 / +8.4 ps
     - +4,650.7 / +8.4 ps
   * - core_clk skew through the hierarchy, SS / FF
     - 100 ps
     -
     -
     - 70.2 / 43.8 ps
     - 73.5 / 44.4 ps
   * - core_clk skew of the level's own registers, SS
     - 80 ps
     - 9.1 ps
     - 8.9 ps
     - 70.2 ps
     - 73.5 ps
   * - core_clk insertion, SS / FF (flat at the top)
     - 600 ps
     - 199.1 ps
     - 199.2 ps
     - 423.5 / 273.1 ps
     - 427.3 / 274.3 ps
   * - rd_clk insertion / skew (partition) or fab_clk skew (top), SS
     - 350 / 80 ps
     - 208.9 / 9.4 ps
     - 209.0 / 9.4 ps
     - 1.9 ps
     - 13.2 ps
   * - static IR drop (VDD)
     - 1.0% / 2.0%
     - 0.18%
     - 0.18%
     - 1.01%
     - 1.05%
   * - power, workload at TT
     -
     - 4.63 mW
     - 4.65 mW
     - 167.2 mW
     - 167.5 mW
   * - leakage at TT, the level's own cells
     -
     - 11.63 uW
     - 11.68 uW
     - 3.1927 mW
     - 3.1931 mW
   * - SLVT share (target check)
     - 25%
     - 2.9%
     - 2.9%
     - 12.4%
     - 11.6%
   * - cell area (sign-off), synthesized cells
     -
     - 2,602.5 um2, 10,931
     - 2,651.9 um2, 10,931
     - 6,252.5 um2, 31,228
     - 6,591.9 um2, 31,228
   * - fill cells
     -
     - 48,155
     - 46,453
     - 1,269,445
     - 1,257,990

Leakage counts each level's own cells; the SRAMs and partitions are in the
macro power. Run 036's total (148.6 mW) is not release 1.1's power: run
alone, its power check found no partition run to take the partitions' power
from. The spares add 0.05 uW of leakage in the partition and 0.3 uW at the
top by sign-off's count, against 0.026 and 0.18 uW by the spare check's state
mean. The spares add 49.4 um\ :sup:`2` to the partition's cell area and 339.4 at
the top (the sign-off figures rise by 49.4 and 339.4). The least setup slack
at the top, +44.5 ps, is on the scheduler input ``sch_iss_valid[3]`` into
``u_sched_if.flush_open_q[3]``, whose input delay counts from the core
clock's arrival at a reference register; it is 1.5 ps below release 1.1's,
not split further. The SLVT share falls at the top since the RVT spares join
the count. 1,811 and 12,138 fill cells gave way, and the gaps left took 109
and 683 new fill cells.

What failed or went unchecked
-----------------------------

- Hold at FF at the top is +9.4 ps, 0.2 ps short of release 1.0's +9.6 ps:
  the trunk's coupling is back, and the extra grounded capacitance on it was
  not traced to a neighbour (above).
- At the top, spare flops hang on leaves whose registers stand up to 61 um
  away, and 24 leaves gained more than 3 fF; the top's own core skew rose by
  3.3 ps to 73.5 ps, the fabric clock's to 13.2 ps, and the ``timestamp1``
  Gray copy's spread by 24 ps to 67.9 ps at SS. All are within their limits;
  the stage's rule for a spare flop's clock should be mended before the next
  spare stage (above).
- The fill that gave way is not listed by name in the ``[frozen]``
  exceptions: the frozen check fails an exception that matches no change, and
  it leaves fill out of placement. The configurations give its count.
- A spare flop is on no scan chain; a change that uses one must stitch it, or
  its faults are not covered by scan.
- The spares' leakage in the spare check is the mean of the kit's
  state-dependent values at TT, not the value for the tied-low state.
- The 107 cells that release 1.1's placement moved are not listed by name
  (the placer gave the count alone); the far-cell report covers every cell of
  release 1.1 by its distance from its connections instead.
- The working build's runs 031, 032 and 032a are not clean-checkout runs;
  their layouts equal run 033's.
- CI (``.ci/run``) ran on a clean clone of commit 056ccd9 and passed all
  10 steps; the later commits change documents and records alone.
