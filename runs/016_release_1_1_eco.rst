Release 1.1: LATE_TAG by functional ECO
=======================================

Release 1.1 adds LATE_TAG (one register a subchannel, 0x124 + 0x40*s) to the
released top without laying it out again. ``make signoff`` builds release
1.0's layouts with the flow as released, applies ``eco/late_tag.patch`` to a
copy of the RTL and testbench, and changes the released top by
``make release-1.1`` (specification, Functional ECO). The partition is not
touched.

The ECO
-------

The difference list (``build/eco/drb_top/changed.txt``) holds 3 registers
whose next state differs (``fab_state_q[1]``, ``fab_state_q[2]`` and
``hresp_q``, the decode of the new offset) and 132 new ones. The 17 bits of
``rdata_q`` that read the new register differ too, since their cones reach a
new register. The cones of these 152 registers hold 802 gates from 651 leaves.

Run 027's frozen check compared the ECO layout with release 1.0's final DEF::

  PASS  frozen       7 of 7 items passed
  cells_added 1047, cells_removed 412, cells_resized 0, cells_moved 0, nets_rerouted 2350

The 1,047 added cells are the 132 registers, the 802 gates and 113 repair
buffers and delay cells (91 from slew repair, 2 from setup repair, 18 for hold
and 2 more on the routed wires); setup repair also sized 405 of the new cells. The 412
removed cells are the old cones' gates and repair buffers that fed nothing
once the 20 changed registers took their new cones. No released cell moved or
changed size. Fill was taken out within 12 um of each new cell while the new
cells were placed, repaired and routed (388,820 fill cells), and put back
where no new cell stands: 4,501 stayed out, and the gaps took 1,592 new fill
cells. The sign-off frozen check leaves fill out of placement, so none is
listed. The 132 new flops join the core clock's scan chains, which now hold
512 or 513 flops each (504 or 505 in release 1.0), and hang on 34 leaves of
the core clock tree.

Two faults of the first ECO layouts were found by sign-off and mended in the
ECO script:

- ``electrical`` failed on 71 scan enable pins of the new flops at 0.35 ns
  (limit 0.32) and on ``ahb_haddr[4]``, which met a new gate directly. The new
  flops' scan enables join the scan enable tree, which shows no slew while
  ``scan_en`` is held by case analysis, so the repair now frees that port for
  one more pass, as the release flow's ECO stage does. A port whose buffer
  stands behind a hold delay cell now starts its cone behind that cell.
- In run 027 the new registers' names were written without escaping their
  bits' brackets, so the DEF and SPEF writers took them for bits of a bus.
  ``parasitics`` found 395 nets without parasitics (every net that reaches a
  new flop), and ``power`` and ``ir`` could not run::

    fail SS: 395 of 50749 loaded nets have no or partial parasitics (unrouted or open?)
    error run: the parasitics do not fit the layout (net late_tag_east_q\[51\]$_SDFF_PP0_ not found)

  Commit 6692c72 names them as the flow names the registers that it reads
  from the netlist. The layout is otherwise the same: run 027's ECO DEF and
  the one after the fix are equal once the escapes are removed.

Run 027
-------

One ``make signoff`` from a clean clone of commit 5bae205 took 2 h 24 min and
ended with exit 1::

  layout@drb_subch       PASS        146
  layout@drb_top         PASS        812
  eco@drb_top            PASS        439
  eco-except             PASS          1
  signoff@drb_subch      PASS        801  SIGNOFF PASS drb_subch: 27 passed
  verify                 PASS        906  verify: all passed
  gray-bus-doc           PASS          0
  netlist-sim            PASS        896  NETLIST SIM PASS (47 runs)
  verify-cases           PASS        430  verify-cases: all passed
  netlist-sim-case       PASS        667
  handoff                PASS         56
  signoff@drb_top        FAIL       6429  SIGNOFF FAIL drb_top-eco: 27 passed; failed: power, ir, parasitics

Every other check of the top passed on the ECO layout: equivalence against the
new RTL's netlist, rtl, frozen, bench (21 items), coverage (98.8% of lines,
98.5% of branches), mutants (28 of 30 and 17 of 20, the thresholds of release
1.0), gatesim, crossings, slack, electrical, clocks, DRC, LVS, routing, sdc,
constrained and levels. Its slack figures rest on the parasitics that were
read, and 395 nets lacked them.

Both levels of release 1.0 were rebuilt from the released files. The
partition's final DEF is byte-identical to release 1.0's (run 026), and so is
the top's (the ECO's start). The GDS writer stamps the time into every
structure, so the partition's GDS differs from run 026's in those date fields
alone: ``scripts/gds_digest.py``, which sets them to zero, gives the same
digest for both (373f5f55...).

Run 028
-------

After the fix, ``make release-1.1`` rebuilt the ECO on the working build of
commit 6692c72, and the top's whole sign-off run with ``--record`` gave::

  SIGNOFF PASS drb_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  setup_slack_ns=0.045957 hold_slack_ns=0.007774 power_mw=167.15

with parasitics on every net, power 167.2 mW and IR drop 1.01% on VDD
(``runs/excerpts/028_signoff.txt``). It was not a clean-checkout ``make
signoff``: the own checks, the netlist simulation and the hand-off views of
run 027 stand for this layout, which differs from run 027's in the names
alone.

Release checks
--------------

``signoff run --release`` on the partition's layout gave SIGNOFF PASS with 28
checks (``runs/excerpts/027_partition_release.txt``). On the top it was not
run: a release run compares every figure with ``runs/signoff.csv``, which held
none of the ECO top's figures until run 028 recorded them, and a whole run of
the top takes about two hours.

Before and after
----------------

Release 1.0 is run 026. Release 1.1 takes the sign-off figures from run 028
and the own checks from run 027 (flat, the same layout but for the names).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Release 1.0
     - Release 1.1
   * - setup WNS at SS (sign-off)
     - >= 0
     - +43.6 ps
     - +46.0 ps
   * - hold WNS at FF (sign-off)
     - >= 0
     - +9.6 ps
     - +7.8 ps
   * - flat timing, func: setup at SS / hold at FF
     - >= 0
     - +37.8 / +7.9 ps
     - +37.5 / +8.3 ps
   * - flat timing, shift: setup at SS / hold at FF
     - >= 0
     - +4,651.9 / +8.4 ps
     - +4,656.6 / +8.4 ps
   * - core_clk skew through the hierarchy, SS / FF
     - 100 ps
     - 65.7 / 43.9 ps
     - 70.2 / 43.8 ps
   * - the top's own core_clk skew, SS
     - 80 ps
     - 65.7 ps
     - 70.2 ps
   * - core_clk insertion, SS / FF
     - 600 ps
     - 416.9 / 272.2 ps
     - 423.5 / 273.1 ps
   * - static IR drop (VDD)
     - 2.0%
     - 1.05%
     - 1.01%
   * - power
     -
     - 166.9 mW
     - 167.2 mW
   * - SLVT share
     - 25%
     - 12.4%
     - 12.4%
   * - cell area, synthesized cells
     -
     - 6,161.5 um2, 30,806
     - 6,252.5 um2, 31,228

The top's own skew is the spread of the core clock's arrival over its
registers. In release 1.0 the earliest were the scheduler port registers
(leaf 92, 321.4 ps at SS on the finish stage's extraction) and the latest the
slot state array of column 2 (leaf 296, 387.1 ps). After the ECO the latest
are new flops, ``u_ahb_regs.late_tag_q`` on leaf 253 and ``late_tag_east_q``
on leaf 246 (392.9 ps): each leaf took up to four flops placed a few microns
from its buffer. The ECO uses 4.5 ps of the 80 ps, and 9.8 ps are left.

Hold at the top stays the thin margin of release 1.0. Run 027 found the least
hold at FF on a new scan path, ``u_ahb_regs.late_tag_q[2]`` into the scan
input of ``u_slot_ctrl2.state_n_q[111][1]``, at +2.0 ps, with that net's
parasitics missing. With every net extracted (run 028) the least hold at FF is
+7.8 ps, on ``u_ahb_regs.error_q`` into ``u_ahb_regs.hrdata_q[28]``, a path that
the change left as it was, 1.8 ps below release 1.0's +9.6 ps; why it moved
(the rerouted nets around it are the likely cause) was not examined. The
ECO's own hold repair aimed at 10 ps on the changed nets. Crosstalk is not
counted by sign-off.

What failed or went unchecked
-----------------------------

- Run 027's ``make signoff`` exited 1, on the top's parasitics, power and IR
  drop. The fix was signed off by a whole run on the working build (run 028),
  not by a second clean-checkout ``make signoff``.
- ``signoff run --release`` was not run on the top.
- Both items stand in ``signoff/pending`` as ``make_signoff_release_1_1`` and
  ``release_check_top``.
- The floorplan check was not run on the ECO layout; it reads a placed DEF and
  stops on the routed one. The chain balance was read from the chain list.
- The ECO's placement moved 107 new cells more than 12 rows from the mean of
  their connections (up to 42 um), because no free site was nearer; timing
  was met after repair.
