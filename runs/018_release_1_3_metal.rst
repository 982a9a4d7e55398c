Release 1.3: LATE_TAG bit 30 in metal only
==========================================

Release 1.3 adds LATE_TAG bit 30 to release 1.2's top in metal and via layers
alone, from the spare cells that release 1.2 put into its base layers.
``make release-1.3`` builds it (``metal.mk``, settings in the Metal section of
``flow/drb_top.tcl``; specification, Spare cells and Metal-only change). The
partition is release 1.2's.

Release 1.3 is **not signed off**. Its first approach moved every spare flop's
clock pin at the top to a nearby ``core_clk`` leaf (runs 037 to 039, kept
below as a failed attempt); that is withdrawn. The second approach keeps every
spare flop on release 1.2's clock wiring, builds the new registers only from
flops that already hang on ungated ``core_clk`` leaves, stitches them into the
scan chains, and routes the change under keep-outs that hold release 1.2's
spacing rule around the clock wires. Its builds in the working build (below)
have not yet given a layout that meets setup and the router's own rule check:
the last one passes sign-off's frozen check and hold, with release 1.2's
setup on unchanged paths, but misses setup on the read path of bit 30 by
193.7 ps at SS and the slew limit on three pins of the change (run 041), and
leaves seven minimum-area faults where branches were cut. No clean-checkout
``make signoff`` and no ``--release`` run was made.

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

What is left for release 1.3:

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
