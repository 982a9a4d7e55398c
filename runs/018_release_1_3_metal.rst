Release 1.3: LATE_TAG bit 30 in metal only
==========================================

Release 1.3 adds LATE_TAG bit 30 to release 1.2's top in metal and via layers
alone, from the spare cells that release 1.2 put into its base layers.
``make release-1.3`` builds it (``metal.mk``, settings in the Metal section of
``flow/drb_top.tcl``; specification, Spare cells and Metal-only change). The
partition is release 1.2's.

Release 1.3 is **not signed off** yet. Its first approach moved every spare
flop's clock pin at the top to a nearby ``core_clk`` leaf (runs 037 to 039,
kept below as a failed attempt); that is withdrawn. The second approach kept
every spare flop on release 1.2's clock wiring, built the new registers only
from flops that already hang on ungated ``core_clk`` leaves, stitched them
into the scan chains and routed the change under keep-outs that hold release
1.2's spacing rule around the clock wires, but missed setup at SS on the read
path of bit 30 by 193.7 ps (run 041). The third approach keeps all of that
and lays the path along its line from a budget: on its working build,
sign-off passes frozen, parasitics, setup and hold at every corner (least
setup +32.9 ps at SS, on that path), the slew limits, the clock checks and
DRC (runs 045 and 049). A clean-checkout ``make signoff-1.3`` has not yet
passed: run 046 found a fault of the netlist simulation's script and run 047
ran before the splice was mended (below).

Third approach: the read path laid along its line
-------------------------------------------------

The second approach missed setup at SS on the read path of bit 30 because the
cone cut took, among equal nets of the layout, the one that arrived first,
an inverter by the AHB registers 298 um from ``rdata_q[30]``, and the spares
of the path were drawn there, so that the path crossed the core twice. The
third approach keeps everything of the second (spare flops on their release
1.2 clock wiring, the scan stitch, the held-wire route with keep-outs around
the clock wires) and lays the path along its line by a budget.

Budget
~~~~~~

``make metal-budget`` (``scripts/metal_budget.py``) writes the budget of the
path at SS into ``build/metal/drb_top/metal_budget.txt``; the excerpt is
``runs/excerpts/release_1_3_budget.txt``. The wire's resistance and
capacitance per micron are fitted by least squares to the 9,477 routed nets
of release 1.2's extracted top of 20 um or more: M2 43.4 ohm/um and
0.191 fF/um, M3 45.1 and 0.100, M4 27.8 and 0.154, M5 20.0 and 0.117. The
path is the one that this approach builds: release 1.2's cells from
``cmd_addr_q[5]``'s clock to the cut net ``eco_net_1026`` (its arrival in
release 1.2's timing, 657.9 ps, less that register's clock arrival, 407.9
ps), then the mapped AO22, OR2 and AO22 into ``rdata_q[30]``.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item at SS (Liberty tables; skew from run 041's report)
     - ps
   * - period
     - 943.4
   * - clock uncertainty, 3% of the period
     - 28.3
   * - setup of ``SDFHx1`` at 40 ps data slew
     - 37.3
   * - launch clock later than capture clock, after reconvergence
     - 20.9
   * - release 1.2's cells from the launching clock to the cut net
     - 250.0
   * - ``AO22x1``, ``OR2x2``, ``AO22x1``
     - 47.2, 39.1, 42.6
   * - left for wire and repeaters
     - 477.9

A spare ``BUFx4`` driving a run into the next ``BUFx4`` takes 8.97 ps per 10
um at 100 um a stage on M4 and M5 (89.7 ps a stage, 61.5 ps slew), 8.46 at
its best spacing of 150 um, and 14.0 at the second approach's 40 um; on M2
and M3 the best spacing is 100 um, at 11.2 ps per 10 um. The longest
straight run that fits is 565 um on M4 and M5 and 425 um on M2 and M3,
against 284 um between ``cmd_addr_q[5]`` and ``rdata_q[30]``. The stage takes
a repeater every 100 um, within 6% of the best on M4 and M5 and the best on
M2 and M3, and the cut weighs wire at the 100 um figure, 0.86 ps/um.

What the stage does now
~~~~~~~~~~~~~~~~~~~~~~~

- The cut weighs distance: among equal layout nets it takes the one whose
  arrival, plus 0.86 ps/um from its nearest pin to where the net is used,
  is least (``cone_choices.txt`` lists every candidate with both figures).
  The hold term of ``rdata_q[30]`` now comes from ``net12957``, which
  ``u_ahb_regs._3656_``, the register's own data driver beside it, reads,
  and from ``u_ahb_regs._1070_``, the register's own output inverted beside
  it, so that bit 30 joins release 1.2's read value at the east end. The
  register's enable and synchronous reset stay in the cut cone, whose
  equality to the new RTL the sign-off equivalence check proves on the
  whole top (it passed on the first approach's build, run 037; it has not run
  on this build).
- A spare serves where each signal pin has three free M2 tracks over its own
  extent: the count over the whole cell left 936 of 2,369 spares out, the
  scan flops by the AHB registers among them, so that the new registers went
  to the die's south edge; per pin 285 stay out.
- After the passes towards the mean of each cell's connections, each cell
  moves to the free spare within 120 um that makes its nets' half perimeters
  least. The next-state gate of a new register had stood 64 um from it.
- Runs take a spare ``BUFx4`` every 100 um, within 25 um of its point on the
  line, the first one on the line to the loads within half the way or by
  the driver; a net whose pins span more than 60 um takes one, since every
  spare gate is x1; a buffer may take one cell of a group past the limit of
  six, since the groups by the AHB registers were full with the change's
  gates. Nets whose pins span more than 40 um route on M4 and M5
  (``route_nets_on_layers``, ``tools/README.rst``).
- The prune drops a via whose layer met only cut pieces and now meets none,
  and keeps a stub of a cut wire under a via stack left without wire on its
  layer, for the layer's minimum area; a group of a router's own patches
  stays. A first version dropped a via whose layer had met no piece before
  the cut and opened a tie net; extraction stopped on it.
- The stage reports, for each register that it adds or changes, the worst
  setup path, its ends' distance, the cell-to-cell hops and the routed wire
  (``metal_paths.rpt``, ``flow/metal_paths.tcl``).

Builds of this approach, in the working build, each a ``make release-1.3``
(figures from the finishing report and ``metal_paths.rpt``, extracted wires,
which read the change's paths 35 to 48 ps worse than sign-off did on the
second approach):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Build (what changed)
     - Result
   * - 1: distance-weighed cut, per-pin tracks, buffers every 100 um, long
       nets on M4 and M5, via pads dropped
     - extraction stopped: a tie net opened where a via landing on a cell's
       pin was dropped
   * - 2: a via goes only where its layer met cut pieces
     - 60 spares; setup met but for ``late_again_q[0]`` (-97.5 ps), 19 slew
       pins up to 520 ps: x1 gates drove up to 130 um
   * - 3: a net spanning 40 um takes a buffer by its driver
     - setup -188.0 ps: with nothing free nearby, the first buffers stood up
       to 55 um away and the paths went there and back
   * - 4: half-perimeter refinement, first buffer only within 15 um
     - setup met, ``rdata_q[30]`` +87.6 ps; 10 slew pins up to 502 ps, an
       OR2 driving 283 um unbuffered
   * - 5: first buffer on the line to the loads
     - ``rdata_q[30]`` +10.8 ps; 12 slew pins
   * - 6: or else by the driver, and 60 um for a gate
     - unchanged: the groups by the AHB registers were full
   * - 7: one cell of room for buffers
     - setup met, ``rdata_q[30]`` +22.1 ps; 5 slew pins up to 419 ps;
       run 044 of sign-off (below)
   * - 8: repeaters within 25 um, the via-stack stubs, patch groups kept
     - ``rdata_q[30]`` -9.7 ps; 4 slew pins, a BUFx2 driving 150 um
   * - 9: a repeater is a BUFx4 where one stands within 25 um
     - ``rdata_q[30]`` +13.4 ps, every path of the change positive; 3 slew
       pins up to 351 ps, all on ``net17693``; the router's rule check
       passes
   * - 10: two cells of room for buffers
     - 3 slew pins up to 350 ps on other nets; not kept
   * - 11: taps on nets of the layout buffered first
     - 7 slew pins up to 693 ps; not kept
   * - 12: as build 9
     - the same layout as build 9: the working build of commit ee11b3c
   * - 13: branches spliced so that each path starts on the net's wiring
       (commit 8d9f4b1)
     - the same shapes and figures as build 12 (26 wires split where a
       branch starts, 5 branches joined at a pin); sign-off's extraction
       reads every net whole (run 049)

Checks on the working build of commit ee11b3c (build 12), and on that of
commit 8d9f4b1 (build 13), which differs only in the order of the spliced
branches' paths:

- Sign-off, run 045 (``--only frozen,slack,electrical,drc,clocks``,
  ``runs/excerpts/release_1_3_044_045.txt``): frozen passes 20 of 20 (cells
  added, removed, resized and moved 0; 158 nets rerouted, against 216 in the
  second approach, each named in ``metal_nets.txt``); slack passes every
  corner and mode: the least setup slack at SS is +43.0 ps, on the read path
  of bit 30 from ``cmd_addr_q[5]`` into ``rdata_q[30]``, against release
  1.2's +44.5 ps on ``u_sched_if.flush_open_q[3]``, which this build keeps;
  hold at FF is +9.4 ps, release 1.2's; DRC passes. Electrical finds no pin
  over a limit and fails only on its pending slew row, which names nothing
  that fails any more, so the row comes out with this run (the stage's own
  report, on its own extraction, reads three pins up to 351 ps on
  ``net17693``, the net of the hold buffer ``hold17708``, which gained a
  46.5 um branch with no buffer free near its tap). Clocks (3,877 s) finds no clock pin over a limit and fails only on
  its pending row of the first approach, which names nothing that fails; that
  row was taken out in commit 3a35af9 ahead of this verdict, for the
  clean-checkout run.
- Run 049 (``--only frozen,parasitics,slack,electrical``) on build 13: all
  four pass; every loaded net carries its parasitics, and the least setup
  slack at SS is +32.9 ps, on the same path into ``rdata_q[30]``, since the
  cut net ``eco_net_1026`` now carries its branch's wire (8.1 fF against
  6.8); hold at FF stays +9.4 ps. Runs 045 and 044 had timed the eleven
  branched nets of the layout without their branches, as run 041 of the
  second approach had too.
- Run 044 on build 7 had passed frozen and every setup and hold check as
  well (least setup +44.5 ps, on an unchanged path), with three slew pins up
  to 347.1 ps.
- The paths of the change (``runs/excerpts/release_1_3_paths.txt``, the
  stage's report on its own extraction): into ``rdata_q[30]`` the worst path
  runs from ``cmd_addr_q[5]`` through release 1.2's decode to the cut net,
  then by the mapped AO22 and OR2 at groups 43 and 48 by the AHB registers,
  a ``BUFx4`` at group 54 and a ``BUFx2`` at group 71 to the AO22 at group 94
  beside ``rdata_q[30]``: its ends lie 283.9 um apart, its cell-to-cell hops
  add up to 360.9 um and its nets' routed wire to 602.5 um (the decode's
  nets of release 1.2 count with all their branches). Measured against the
  budget: release 1.2's cells to the cut take 280.3 ps at sign-off (the
  budget took 250.0 from release 1.2's timing; the change loads that net
  with one more pin), the three mapped gates 88.0, 76.2 and 135.6 ps (the
  last with its 127 um input wire), and the two repeaters 82.1 and 134.2 ps
  for 222.7 um of hops, 9.7 ps per 10 um against the budget's 9.0.
  The next-state path of ``late_again_q[0]``, the second approach's
  ``spare_037_sdfhx1_1`` path, now runs from ``cmd_addr_q[9]`` through
  release 1.1's LATE_TAG clear decode to the new register in
  ``spare_048_sdfhx1_2``, its ends 58.2 um apart and its hops 121.2 um; every
  new register's worst path has +111 ps or more by the stage's report.
- The router's rule check of the final database (``make metal-drc``) finds
  no violation; the seed (0) and the thread count (8) stay as they were.
- The scan shift simulation passes through all 48 chains on this layout
  (``make scan-shift-sim`` with the release 1.3 folders); the five used flops
  stand 6.0 to 17.7 um from the chain registers that they precede
  (``metal_scan.rpt``), against up to 58.9 um in the second approach, whose
  flop at the die's south edge had no nearer register.
- The spare check passes: 65 spares used (15 ``BUFx4``, 11 ``INVx1``, 9
  ``BUFx2``, 5 each of ``SDFHx1``, ``OR2x2``, ``OAI21x1`` and ``AND2x2``, 4
  ``AO22x1``, 3 ``NOR2x1``, 2 ``AOI21x1``, 1 ``OAI22x1``) in 20 groups, seven
  each in groups 43, 44, 47 and 48 by the AHB registers; every group keeps
  free spares.
- The changed masks stay M1 to M5 and V1 to V4, nine layers; frozen holds
  V0, V5 to V9, M6 to M9 and Pad.

Clean-checkout runs of ``make signoff-1.3`` (``runs/excerpts/release_1_3_046.txt``,
``runs/excerpts/release_1_3_047.txt``):

- Run 046, a clean clone of 3a35af9 with an empty build folder and home,
  rebuilt releases 1.0 to 1.2 and release 1.3's layout equal to the working
  build's (final DEF digest 76edce3d), and passed the partition's sign-off,
  the own checks, the Gray-bus table, the spare check and the hand-off views;
  the netlist simulation and its planted-fault case failed at once, since
  their RTL check knew no copy of the RTL under ``build/metal`` (mended in
  253de31; the simulation then passes 47 runs on the working build). It was
  stopped in the top's sign-off, which had by then failed parasitics (11
  nets of the layout that took a branch read as open) and passed the other
  checks run so far; run 048 showed the same on the working build, and
  commit 8d9f4b1 mends the splice (build 13, run 049).
- Run 047, a clean clone of 253de31, ran before that mend and exited 1 after
  99 min 43 s: every step passed (layouts equal to the working build's, the
  partition's SIGNOFF PASS, the own checks, the Gray-bus table, the spare
  check, the netlist simulation with 47 runs, the planted-fault cases, the
  hand-off views), and the top's sign-off passed 29 checks (lock, equivalence,
  RTL, LVS, DRC, frozen, slack, clocks, IR drop, power, electrical and the
  rest) and failed parasitics alone, on the eleven branched nets. The next
  clean run, of 8d9f4b1 or later, is the one that can pass.
- Run 050, a clean clone of cdf7b3e with an empty build folder and home
  (``SIGNOFF_RECORD=1 make signoff-1.3``), exited 1 after 104 min: every step
  passed (the layouts, the ECO and spare stages and their frozen lists, the
  metal-only change, the partition's SIGNOFF PASS with 28 checks, the own
  checks, the Gray-bus table, the spare check, the netlist simulation with 47
  runs, the planted-fault cases and the hand-off views) but the top's
  sign-off, whose process the kernel killed for memory after 20 minutes
  ("Out of memory: Killed process ... anon-rss:21218648kB"), while the run's
  own netlist simulation, a CI run, the partition's release run below and a
  start of release 2.0's layout ran beside it. Of the
  top's checks, lock, size, structure, design, bench, equivalence,
  placement, crossings, coverage, gate simulation, frozen (20 of 20) and
  mutants had passed by then; the rest gave no verdict. The step failed by a
  fault of the run, not of the design.
- Run 053, ``signoff run signoff/drb_subch_spare.toml --release`` on run
  050's build: SIGNOFF PASS, 29 checks, the record 16 of 16
  (``runs/excerpts/053_partition_release_1_3.txt``).

Before and after, against release 1.2 (run 033); release 1.3's figures come
from run 047's own checks (its layout differs from the release build only in
the order of the branches' paths) and sign-off's runs named:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (run 033)
     - Release 1.3
   * - setup at SS, least (sign-off)
     - +44.5 ps
     - +32.9 ps, ``rdata_q[30]`` (run 049)
   * - hold at FF, least (sign-off)
     - +9.4 ps
     - +9.4 ps (run 049)
   * - flat timing, func setup / hold
     - +37.7 / +8.1 ps
     - +13.4 / +8.1 ps (run 047)
   * - flat timing, shift setup / hold
     - +4,650.7 / +8.4 ps
     - +4,648.1 / +8.4 ps (run 047)
   * - core skew through the hierarchy, SS / FF
     - 73.5 / 44.4 ps
     - 73.5 / 44.4 ps (run 047)
   * - top's own core skew, fabric skew
     - 73.5 ps, 13.2 ps
     - 73.5 ps, 13.2 ps (run 047)
   * - core_clk insertion (flat, SS)
     - 427.3 ps
     - 427.4 ps (run 047)
   * - Gray buses, largest change
     - ``doc/gray_bus_table.rst``
     - within 0.5 ps of run 033's in every row (run 047)
   * - IR drop, power
     - 1.05% (VDD, run 035), 167.5 mW
     - 1.05% (VDD), 167.5 mW (run 047)
   * - cells
     - 31,228 synthesized; spares all free
     - the same cells; 65 spares used in 20 groups

.. list-table:: The three approaches
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - First (runs 037 to 039)
     - Second (runs 040 to 042)
     - Third (runs 044 to 046)
   * - spare flops' clock pins
     - moved to nearby leaves
     - release 1.2's
     - release 1.2's
   * - spares used
     - 65 (85 spare flops moved or used)
     - 95
     - 65
   * - setup at SS, least (sign-off)
     - met
     - -193.7 ps (``rdata_q[30]``; branched nets timed without their branches)
     - +32.9 ps (``rdata_q[30]``, run 049)
   * - hold at FF, least (sign-off)
     - -2.1 ps
     - +9.4 ps
     - +9.4 ps
   * - data slew pins over 320 ps (sign-off)
     - 3, up to 367 ps
     - 3, up to 453.5 ps
     - 0
   * - clock slew
     - 12 pins over 60 ps
     - not judged
     - none over 60 ps (run 045)
   * - router's check of the final database
     - 10 M2 spacing faults
     - 7 minimum-area faults
     - none
   * - nets rerouted (frozen)
     - not recorded
     - 216
     - 158

The RTL patch is unchanged from the second approach; the change lies in the
stage alone.

What is left for release 1.3:

- One clean-checkout ``make signoff-1.3`` of the release commit that exits 0
  with SIGNOFF PASS at both levels, then ``signoff run --release`` at both
  levels on its build, and ``make signoff`` switched to release 1.3 in the
  commit that records that run, with the README's targets table from it.
- The margin: the read path of bit 30 leaves +32.9 ps at SS by sign-off and
  +13.4 ps in flat timing, against release 1.2's +44.5 and +37.7 ps. Its last
  repeater is a ``BUFx2`` driving 127 um (134 ps), because the groups by the
  path held no free ``BUFx4`` within 25 um of its point.
- By the stage's own extraction, ``net17693``, the net of the hold buffer
  ``hold17708``, which feeds ``train_q[1]``'s scan input and took a 46.5 um
  branch, has three pins up to 351 ps; sign-off's extraction finds no pin
  over 320 ps. The groups by the AHB registers have no buffer left for it.

Second approach: spare flops keep their clocks
----------------------------------------------

The stage's builds of this approach ran in the working build, one after the
other, each a full ``make release-1.3`` from the same cones (64 to 95 spares
used). Each build's figures come from the flow's own finishing report
(``final_timing.rpt``, extracted wires) and from the router's violation
report; sign-off ran on none of them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Build (settings that changed)
     - Result
   * - all routed nets under release 1.2's spacing rule
     - 302 violations between routed and held nets (154 line-end keep-outs,
       77 shorts), where the change crowds the AHB registers; extraction
       stopped on 7 faults
   * - keep-outs around clock wires instead, the rule's spacing less the
       layer's own; routed nets at default spacing; every tie net that lost a
       pin routed again
     - router: 5 violations of its own, between branches and the nets that
       they join, and a short on a tie net routed again; extraction stopped
   * - nets that lose pins keep their wires but the cut branches
       (``scripts/metal_prune.py``), spares taken only where free M2 tracks
       over them number at least their pins (tie nets left out of the count)
     - pruning everywhere opened 21 tie nets (their pins are reached in ways
       the script does not read); limited to pieces over the cells that a
       net no longer serves, the layout finished: setup -113.8 ps at SS on
       ``rdata_q[30]``, 15 slew pins (up to 569 ps)
   * - a register placed by its data input and its output; a buffer for a
       tap beyond 30 um where one stands within half of the way
     - setup -4.3 ps at SS on a new register's data input, 3 slew pins (up
       to 457 ps)
   * - buffers every 40 um instead of 80, and for a tap within three
       quarters of the way
     - router: a short at the output of a BUFx4 under five taken M2 tracks,
       counted without vias; extraction stopped
   * - vias counted in the M2 tracks, one track of margin (522 spares left
       out)
     - setup -206.4 ps at SS on ``rdata_q[30]``, 5 slew pins: the read path
       of bit 30 ran 270 um from ``u_ahb_regs._3353_`` through buffers up to
       55 um off its line
   * - no margin
     - setup -188.6 ps, no slew pin; router: one corner spacing fault at a
       tap at the end of an M4 piece beside another net
   * - buffers within 15 um of their point on the line, taps on M2 and M3
       only
     - router: no violation; setup -118.6 ps at SS on ``rdata_q[30]``, 3
       slew pins (up to 357 ps)
   * - register names matched exactly (the spare check had found a buffer
       left driving nothing: names with brackets were matched as patterns)
     - router: 5 shorts where a buffer in the third row from the core's lower
       edge stood under a tie net's wire that runs on to other spares
   * - tie nets counted in the M2 tracks (936 spares left out); a used flop
       only within 60 um of a ``core_clk`` chain register
     - router: one short between a branch from a tap on M3 and
       ``eco_net_1368``'s M4 wire above it; the prune left one piece of a tie
       net that reaches no pin; extraction stopped on 3 faults
   * - taps on M2 only; the prune also drops a group of joined pieces with no
       shape over a cell that the net still serves
     - extraction passes; router: one corner spacing fault on M2 between the
       branch onto ``net3113`` and that net; setup -226.0 ps at SS on
       ``rdata_q[30]`` (total -323.4 ps), 3 slew pins up to 506 ps. The read
       path of bit 30 starts at a late_again flop at the core's lower edge
       (``spare_069_sdfhx1_2``, 373.7, 0.8 um) and crosses to x = 230 um and
       back to ``rdata_q[30]`` at x = 512 um. Run 040 (sign-off's frozen
       check) failed V5 and M6 on this build: a scan input net routed again
       in full had lost its VIA56
   * - a scan input net with wiring above M5 is not taken, and a net routed
       again in full with wiring above M5 stops the stage
     - router: two line-end spacing faults on M2, a branch against the net
       that it joins (``net3113``) and a branch against the cell
       ``u_line_store2.held_slot_q[0]``; setup -241.3 ps at SS on
       ``rdata_q[30]``, 3 slew pins up to 506 ps. This is the build of the
       commit that adds this section (run 041).

Checks on the last build, that of the commit that adds this section:

- Sign-off's frozen check passes 20 of 20 items (run 041): ports, pins, pin
  order, outline, placement, base layers, clock tree, logic with the 11
  generated exceptions (the five used spare flops, the five chain registers
  that they now feed, ``rdata_q[30]``), and the unchanged layers V0, V5 to V9,
  M6 to M9 and Pad. Its figures: cells added, removed, resized and moved 0,
  nets rerouted 216. Every one of the 216 is named in ``metal_nets.txt``: 95
  new nets of the change, the five scan input nets that the used flops were
  stitched into (``net12769``, ``net15878``, ``net16401``, ``net17092``,
  ``net17200``, routed again in full since each now ends on a spare flop's
  scan input), 36 nets of the layout that gain a branch to a spare input or
  scan enable, 79 tie nets that lose pins of used spares and
  ``u_ahb_regs._1071_``, the old data net of ``rdata_q[30]``, which lose
  only the cut branches. Run 040, on the build before, failed V5 and M6.
- The changed masks are therefore M1 to M5 and V1 to V4, nine layers: M2 to
  M5 and V1 to V4 for the new wiring, M1 for its pin access, and the cut
  branches on M1 to M5.
- The scan shift simulation passes on this layout through all 48 chains
  (``make scan-shift-sim`` with the release 1.3 folders); chains 0, 1, 2, 4
  and 5 of the top grow from 513 to 514 flops.
- The spare check passes with each used spare's function, and its planted
  fault and the exception check's fail as they must.
- The router's rule check of the final database (``make metal-drc``) fails:
  7 minimum-area faults, all on pruned nets (five tie nets and
  ``u_ahb_regs._1071_``), where the cut left a via's landing pad without its
  wire; its planted short (``make metal-drc-case``) fails as it must. Cutting
  on along the branch beyond the lost cells left five such faults and opened
  a tie net, so it was not kept. The router's own last report names two
  line-end faults at branches, which this check does not find in the spliced
  layout.
- Slack (run 041, ``runs/excerpts/release_1_3_041.txt``): setup at SS
  misses on two paths of the change, -193.7 ps into ``rdata_q[30]`` from the
  late_again flop ``spare_069_sdfhx1_2`` and -70.1 ps into the new register
  in ``spare_037_sdfhx1_1``; the third new path meets by +35.6 ps. Unchanged
  paths are back at release 1.2's: +44.4 ps (``rdata_q[3]``) and +44.5 ps
  (``u_sched_if.flush_open_q[3]``, the path that the first approach took to
  +5.6 ps). Hold at FF is +9.4 ps on ``sch_acc_tag[44]`` into
  ``u_sched_if.acc_tag_q0[44]``, release 1.2's figure and path, so the
  pending hold row of the first approach is taken out with this run; every
  other corner and the shift mode meet.
- Electrical (run 041): three data pins over the slew limit at SS, up to
  453.5 ps (``spare_047_and2x2_1/A``, ``spare_075_ao22x1_1/B2`` and the
  output of an INVx1 spare), all on the change's nets; the pending row keeps
  them open. Capacitance and fanout pass.
- Clocks: run 042 (``--only clocks``) was stopped by hand after 40 minutes,
  before a verdict, so the clock slew row of the first approach stays in
  ``signoff/pending`` unjudged on this build.
- Not run on the second approach: sign-off's DRC, LVS, equivalence,
  parasitics, IR, power and the rest, flat timing, the Gray-bus table, the
  four-state reset and netlist simulations, the hand-off views, a
  clean-checkout ``make signoff`` and ``--release`` at either level.

``doc/images/drb_top_release_1_3.png`` (``make metal-picture``) draws the
last build with the 95 spares that the change uses as a group of their own:
they stand by the AHB registers, along the core's middle band and at its
lower edge, and the read path of bit 30 runs between them and
``rdata_q[30]`` at the east end.

Kept from this approach: no clock wire of a spare flop changes, so the five
leaves of the used flops keep release 1.2's loads within 0.03 fF
(``scripts/leaf_loads.py``, a finished build), and the top's own skew,
fabric skew and Gray-bus spread are release 1.2's by construction, though not
measured on a release 1.3 layout. The scan stitch puts each used flop ahead of
a ``core_clk`` chain register (``metal_scan.rpt``), one a chain; the latest
build's five links lie 1.5 to 58.9 um apart.

The router's own ECO method (``make metal-route-router``) on the edit of the
second build above, on the flow's layers, gave new wiring to 1,708 nets that
the change does not name, on M1 to M7, and left 3,230 violations after four
rounds (``runs/excerpts/release_1_3_router_eco.txt``); held to M2 to M5 it
would have routed 7,676 nets anew that have wires above M5. The held-wire
method keeps every other net and leaves a few violations that follow the
choice of spares, so it stays the method.

What was left for release 1.3 after this approach, which the third approach
(above) takes up:

- The read path of bit 30. The cone cut takes, among equal layout nets, the
  one that arrives first (``u_ahb_regs._3353_``, 270 um from ``rdata_q[30]``);
  a cut that weighs distance too, or a buffer chain laid on free spares along
  the whole way, is the next step, and setup at SS stays 100 to 200 ps short
  until then.
- Pin access at the spares: the M2 track count settles the AO22 and buffer
  faults seen so far, but each change of spares moves the last one or two
  violations elsewhere; every remaining violation has to be read and its
  cause fixed before the seed and thread count (0 and 8) are pinned as final.
- The prune of tie nets must remove a piece that the cut leaves without a
  pin, and the scan stitch should take a nearer register than 58.9 um.
- Then sign-off on the working build (``--only slack,electrical,drc``), the
  clean-checkout ``make signoff``, and ``--release`` at both levels.

First approach: clock pins moved (runs 037 to 039, withdrawn)
-------------------------------------------------------------

The change
~~~~~~~~~~

The patched RTL, synthesized as the released top was, has five new registers
(``late_again_q[0..3]`` and ``late_tag_cmd_q``) and one changed register,
``rdata_q[30]``. Their cones, 56 gates in the synthesized netlist, were cut
at 20 nets that the released layout already has (1,024 random patterns) and
mapped again onto the spare masters under the layout's arrival times: 36
gates, and with the stage's buffers 65 spares in all.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Spares used (working build)
     - Count
   * - ``SDFHx1`` (the five new registers)
     - 5
   * - ``INVx1``, ``AND2x2``, ``OR2x2``, ``OAI21x1``, ``AO22x1``, ``NOR2x1``,
       ``AOI21x1``, ``OAI22x1``
     - 11, 5, 5, 5, 4, 3, 2, 1
   * - ``BUFx4``, ``BUFx2`` (long nets and taps on nets of the layout)
     - 15, 9
   * - groups that gave cells, of 103
     - 22

The stage routed 119 nets and added 119 branches to kept nets; every other
net was held. ``drt::check_drc`` on the final database finds 10 violations
(end-of-line and spacing on M2 at 416.9, 51.7 um between four of the change's
nets), where release 1.2 has none; extraction finds no open and no short.

Layers
~~~~~~

The change routes on M2 to M7 and reaches M1 at the pins. The branches that
release 1.2 routed to the spare flops ran up to M7, and cutting them out
touches M6 and M7 and the cuts V5 and V6. So M1 to M7 and V1 to V6 change,
13 masks; M8, M9, V7 to V9, V0 and Pad keep release 1.2's, which
``[frozen]`` holds with ``layers``.

The first try routed only on M2 to M5 and cut the branches only up to M5. The
cut then left via stacks under M6 whose metal broke the minimum area, and the
read-data path of bit 30, some 270 um from the spares to ``rdata_q[30]``,
missed setup by 182 ps on M2 to M5 wires.

Clock pins
~~~~~~~~~~

Every spare flop's branch from release 1.2 was cut out of its leaf (1,764
wire pieces off 91 nets, ``metal_prune.rpt``), and each flop was hung on the
nearest ``core_clk`` leaf wire by a branch onto a tap. Of 206 flops, 75 found
a leaf within the 2.5 um reach of the specification, 27 lie within 10 um, and
104 farther, most of them in the groups of the port strip and the SRAM
channels, where no register is near; 26 of those hang on nets of the tree
above the leaves. The used flops hang on the leaves of the registers that
their cones read.

``scripts/leaf_loads.py`` compares the 115 leaves that lost or took flops
with release 1.1's extracted loads (``build/metal/drb_top/leaf_loads.txt``):
26 gain more than 3 fF (release 1.2: 24), the largest 24.2 fF
(``clknet_leaf_1_core_clk_stub13015``, near the root, which flops of the
port strip reach). So the
skew and Gray-spread goals of the change are not met by this rule: the far
flops still load their leaves. The skew figures were not measured on this
layout, since no sign-off run of its clocks check finished.

Timing
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Finishing report, extracted
     - Release 1.2 (run 033)
     - Release 1.3 (working build)
   * - setup at SS, least
     - +44.5 ps
     - +5.6 ps (``u_sched_if.flush_open_q[3]``)
   * - hold at FF, least
     - +9.4 ps
     - +2.8 ps (``late_tag_east_q[45]`` scan input)
   * - slew violations
     - 0
     - 6 lines of the report (9 pins up to 526 ps in the first build)

Setup was the stage's hardest part. Built for area, the mapped cones ran ten
gates deep (-409 ps); cut at layout nets and mapped under the layout's
arrival times, the read path still crossed 270 um on RVT x1 and x4 spares
(-142 ps); the RTL then decodes a LATE_TAG access into a register when the
command is taken, and the decode of the AHB command, bound to 700 ps by the
crossing, missed by 140 ps until the placement weighed its path more.

Sign-off checks run on the working build (runs 037 to 039, ``runs/excerpts/release_1_3_working_checks.txt``): equivalence, RTL, structure, gate simulation, crossings,
LVS, constraints, SDC, exceptions and, on the final build, the frozen table
pass; slack fails on hold at FF (-2.1 ps, two scan inputs of
``late_tag_east_q``), electrical on three data pins over the slew limit (up to
367 ps), and clocks on the clock slew at spare flops on long branches (up to
68.6 ps against 60 ps at TT, checked on the first build only). Setup passes
at every corner.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Spacing: 10 violations on M2 remain. The router's result moved from run to
  run with small changes (of four seeds, two left shorts), and passes that
  routed the violating nets again, or freed held nets, made it worse.
- Slew: nets of the layout that take a long branch where no spare buffer
  stands within 30 um of the tap exceed the slew limit (three pins), and the
  spare flops on long clock branches exceed the clock slew limit.
- Hold at FF is -2.1 ps by sign-off (+2.8 ps by the finishing report), not
  +9.4 ps: the leaves' loads changed, and the scan
  path into ``late_tag_east_q[45]`` lost the margin.
- The spacing rule of release 1.2 is not kept on the changed nets: with every
  other wire held, routing under it left 100 shorts.
- The frozen check names the moved clock pins by their flops, not by their
  leaves, and the first configuration listed the used gates and the leaves,
  which match no change; the generated list now names the 85 spare flops
  whose clock moved or that the change uses.
- Not run: a clean-checkout ``make signoff`` of release 1.3, ``--release`` at
  either level, the Gray-bus table, flat timing, the scan shift and four-state
  reset simulations and the netlist simulation on release 1.3's layout, the
  hand-off views, IR drop, power, DRC and LVS by sign-off.
