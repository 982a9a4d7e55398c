Release 1.3: LATE_TAG bit 30 in metal only
==========================================

Release 1.3 adds LATE_TAG bit 30 to release 1.2's top in metal and via layers
alone, from the spare cells that release 1.2 put into its base layers, and
moves every spare flop's clock pin at the top to a nearby ``core_clk`` leaf.
``make release-1.3`` builds it (``metal.mk``, settings in the Metal section of
``flow/drb_top.tcl``; specification, Metal-only change). The partition is
release 1.2's.

Release 1.3 is **not signed off**. The layout of the commit that adds this record, built in
the working build, meets setup at every corner and passes the equivalence, gate
simulation and structure checks, but it leaves ten spacing violations on M2
where new nets crowd one spare group's pins, nine slew violations on nets of
the layout that take a long new branch, and hold at FF of +2.9 ps against the
+9.4 ps that release 1.2 had. No clean-checkout ``make signoff`` and no
``--release`` run was made on it.

The change
----------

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
------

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
----------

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
------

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
-----------------------------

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
