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

Run 029
-------

One ``SIGNOFF_RECORD=1 SIGNOFF_RUN=029 make signoff`` from a clean clone of
commit 18a42e9, with an empty build folder and an empty home folder, took
2 h 56 min and exited 0 (``runs/excerpts/029_signoff.txt``)::

  layout@drb_subch       PASS        105
  layout@drb_top         PASS        739
  eco@drb_top            PASS        494
  eco-except             PASS          1  new registers of 3 names and 412 removed cells listed
  signoff@drb_subch      PASS       1169  SIGNOFF PASS drb_subch: 27 passed
  verify                 PASS       1798  verify: all passed
  gray-bus-doc           PASS          0  16 rows, 0 failed
  netlist-sim            PASS        993  NETLIST SIM PASS (47 runs)
  verify-cases           PASS        504  verify-cases: all passed
  netlist-sim-case       PASS        673  netlist simulation failed the inverted register, as it must
  handoff                PASS         59  views of drb_subch drb_top in build/eco/handoff
  signoff@drb_top        PASS       8074  SIGNOFF PASS drb_top-eco: 30 passed
  signoff: every level and check passed

Both levels of release 1.0 rebuilt to the same final DEFs as run 026, the
partition's GDS to the same digest (373f5f55...), and the ECO to the same DEF
and GDS digest as run 028's working build (DEF sha256 980e5f34..., GDS digest
b013aaa5...). Every sign-off figure of the top equals run 028's but the
simulator's run time, and the record wrote the same values into
``runs/signoff.csv``. The flat timing and clock figures equal run 027's
(``runs/excerpts/029_flat_timing.txt``), the netlist simulation drew the same
read clock phases and passed the same 47 runs, and ``doc/gray_bus_table.rst``
is run 029's, with the same rows as run 027's.

The floorplan and scan check (``make check-floorplan-eco``, the release's
floorplan against the ECO's routed and filled DEF) passes every item on this
layout, with the 15 core chains at 512 to 513 flops and 7,788 flops on chains
(``runs/excerpts/029_floorplan_eco.txt``). It is not part of ``make signoff``;
it was run on the working build's DEF, which is byte-identical to run 029's.

Release checks
--------------

``signoff run --release`` on the partition's layout gave SIGNOFF PASS with 28
checks (``runs/excerpts/027_partition_release.txt``; the layout is the same
in runs 026, 027 and 029). On the top, run 030 ran it on run 029's
clean-checkout build once that run had ended, and gave SIGNOFF PASS with 31
checks: the 30 of the whole run and ``record``, whose 16 figures were all
within the figures that runs 028 and 029 recorded in ``runs/signoff.csv``
(``runs/excerpts/030_top_release.txt``). A first attempt, started beside run
029 (run 030a), was ended by the kernel for want of memory after 15 checks had
passed (two sign-off runs of the top
at about 20 GB each) and gave no verdict.

Before and after
----------------

Release 1.0 is run 026. Release 1.1's figures are run 029's, which equal run
028's sign-off figures and run 027's own checks.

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

Hold at the top stays the thin margin of release 1.0, 1.8 ps thinner. Run
027 found the least hold at FF on a new scan path, ``u_ahb_regs.late_tag_q[2]``
into the scan input of ``u_slot_ctrl2.state_n_q[111][1]``, at +2.0 ps, with
that net's parasitics missing. With every net extracted (run 028) the least
hold at FF is +7.8 ps, on the same path as in release 1.0 (+9.6 ps): the
scheduler input ``sch_acc_tag[44]`` into ``u_sched_if.acc_tag_q0[44]``, whose
input delay counts from the core clock's arrival at the earliest return-port
register (``sdc/drb_top_func.sdc``). The ECO changed no cell or wire on that
path or on the clock branches of its two ends, and the 1.8 ps come from
coupling. From sign-off's FF reports of the two layouts (run 028 against the
release 1.0 top's whole run on the same rebuilt layout as run 026):

- The capture register's clock arrives 3.4 ps later (0.2301 to 0.2335 ns),
  and the return-port register that launches the input 1.5 ps later (0.2183
  to 0.2198 ns, now ``u_return_port3.ret_valid`` in place of
  ``u_return_port2.ret_tag[11]``); the data path is 34.5 ps in both.
- Of the 3.4 ps, 2.6 ps are in the wire from ``clkbuf_2_0_0__06113_`` to
  ``clkbuf_3_0_0__06113_`` and 0.8 ps in the first buffer: the load of the
  trunk net ``clknet_2_0_0__06113_`` rose from 31.09 to 32.05 fF, of which
  coupling from 3.40 to 5.65 fF, though its wiring is the same in both DEFs
  (every clock net but the 34 leaves that took new flops is unchanged).
- The new coupling is to four nets from the ECO's slew repair buffers to its
  cone gates (``net17482``, ``net17485``, ``net17491``, ``net17496``, 2.6 fF),
  which run on M6 along the trunk's M6 run at y = 89.04 um, 128 to 256 nm from
  it, for 10 to 46 um each.

The ECO's hold repair aimed at 10 ps on the changed nets only, and could not
see an unchanged path slowed by a neighbour. Routing the ECO's new nets with
a spacing rule, or blocking the tracks beside clock trunks for them, would
keep this margin in a later ECO; release 1.1 keeps +7.8 ps. Crosstalk is not
counted by sign-off.

What failed or went unchecked
-----------------------------

- Run 027's ``make signoff`` exited 1, on the top's parasitics, power and IR
  drop; run 029, a clean-checkout ``make signoff`` of the fixed files, passed.
- Hold at FF fell from +9.6 to +7.8 ps on an unchanged path, by coupling from
  the ECO's new nets to a clock trunk (above); the ECO did not win it back.
- The ECO's placement moved 107 new cells more than 12 rows from the mean of
  their connections (up to 42 um), because no free site was nearer; timing
  was met after repair.
- The floorplan check stopped on routed layouts until commit 5f94992, which
  reads their wires; it then passed on the ECO layout (above). It is not part
  of ``make signoff``.
