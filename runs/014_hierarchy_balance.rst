Core clock through the hierarchy
================================

Flat timing of the run 020 layouts failed the specification's skew limit for
``core_clk`` through the hierarchy::

  core_clk      SS      15908          523.5    600     144.6    100  FAIL
  core_clk_top  SS       7564          419.7    600      44.6     80  PASS
  core_clk_1    SS       2086          523.5    600       6.4     80  PASS

The top's registers arrived at 342 to 387 ps at SS (each taken midway between
early and late), and the partitions' at 461 to 487 ps. The top's own tree and
each partition's tree were within their limits, and the partitions as a whole
lagged the top by about 100 ps.

Diagnosis
---------

The partitions' timing views were suspected first. A probe of the flat session
(both netlists with their extracted parasitics) read the arrival at each
partition's ``core_clk`` pin and at its registers, and compared the difference
with the middle of the view's ``min_clock_tree_path`` and
``max_clock_tree_path`` at the pin's slew:

====== ========== =============== ============== ==========
Corner Pin slew   View, middle    Flat, inside   Difference
====== ========== =============== ============== ==========
SS     30.3-30.7  182.1 ps        184.7-191.1 ps 3 to 9 ps
FF     16.5-16.7  113.6 ps        114.8-120.4 ps 1 to 7 ps
====== ========== =============== ============== ==========

The views are therefore true to the flat arrival within a few ps, and they are
written without input drivers, one corner a session. Two other causes made up
the 100 ps:

- The clock tree stage balanced the pins on estimated wires, and routing moved
  the top's registers about 55 ps earlier at SS but the partitions' pins only
  about 25 ps. On the extracted wires of the routed top the partitions lagged
  the top's mean by 43 to 48 ps at SS.
- The balance added delay cells until the lead was within 10 ps at the corner
  where it was largest, which was FF. The delay cells grew 1.7 times from FF
  to SS, against 1.5 times for the trees, so at SS the partitions already
  lagged by 39 to 56 ps on estimated wires.

Fix
---

- The clock tree stage now balances each pin with clock buffers of the trees'
  own kind (``BUFx2`` to ``BUFx6f``, SLVT), aiming at SS, where the limit
  binds, with a tolerance of 4 ps.
- A new balance stage runs on the routed top, between routing and the ECO. It
  reads the extracted wires, measures each pin's lead against the top's mean,
  takes the buffers in front of the pin out, and builds a new run whose delay
  at SS is the old run's plus the lead. Both delays are read on estimated
  wires, so only their difference counts. The changed nets are then routed and
  the layout extracted again, and the stage reports the leads on the new
  extraction (``balance.rpt``).

The balance on the routed layout took out two or three buffers at each pin and
put in one or none::

  Partition pin u_subch0/core_clk: lead -45.7 ps at SS and -14.4 ps at FF on extracted wires, 3 buffers taken out, 1 put in for 16.7 ps at SS
  Partition pin u_subch1/core_clk: lead -43.0 ps at SS and -11.4 ps at FF on extracted wires, 2 buffers taken out, 0 put in for -0.2 ps at SS
  Partition pin u_subch0/core_clk: lead 1.5 ps at SS and 16.5 ps at FF after the balance
  Partition pin u_subch3/core_clk: lead -5.8 ps at SS and 9.8 ps at FF after the balance

The partitions now lead the top's mean by 10 to 17 ps at FF, because the
partitions' trees grow more from FF to SS than the top's. That is inside the
top's own spread at FF.

Results
-------

Flat timing (``make flat-timing SUBCH_STAGE=final TOP_STAGE=final``) of the
layouts of commit bcc3812, run 023 in ``runs.csv``:

=========================================== ============ ============
Figure                                      Run 020      Run 023
=========================================== ============ ============
core_clk skew through the hierarchy, SS     144.6 ps     43.4 ps
core_clk skew through the hierarchy, FF     72.1 ps      34.8 ps
core_clk insertion, SS                      523.5 ps     418.4 ps
core_clk insertion, FF                      322.7 ps     285.7 ps
top's own core_clk skew, SS / FF            44.6 / 35.6  43.4 / 34.8
flat func setup WNS, SS                     +7.4 ps      +7.7 ps
flat func hold WNS, FF                      +4.9 ps      +8.6 ps
=========================================== ============ ============

The skew through the hierarchy now equals the top's own skew, since every
partition's registers fall inside the top's spread at both corners.

Legalized buffers
-----------------

The next build, with the overrun change in the partition (commit 711bd69's
RTL), came out of routing with the partitions lagging by only 8.5 to 12.3 ps
at SS, and the balance left them where they were::

  Partition pin u_subch1/core_clk: lead -10.6 ps at SS and -5.6 ps at FF on extracted wires, 3 buffers taken out, 3 put in for 46.2 ps at SS
  Partition pin u_subch1/core_clk: lead -9.9 ps at SS and -5.3 ps at FF after the balance

The stage timed its new buffers while they still stood stacked at the pin, and
the buffers it took out stood legalized, so a run of the same three cells read
9 ps faster than the old one. Each new buffer is now legalized, with every
other cell locked, before it is timed, and the growth is read on the
partition's arrival (the pin plus the view at the pin's slew) instead of the
pin alone. The tree stage uses the same procedure. On the layouts of commit
f0d91c7 the leads after the balance are -7.4 to +3.3 ps at SS and -3.3 to
+2.7 ps at FF, and flat timing gives:

=========================================== ============
Figure                                      f0d91c7
=========================================== ============
core_clk skew through the hierarchy, SS     65.7 ps
core_clk skew through the hierarchy, FF     43.9 ps
core_clk insertion, SS / FF                 416.9 / 272.2 ps
top's own core_clk skew, SS / FF            65.7 / 43.9 ps
each partition's core_clk skew, SS / FF     9.1 / 8.4 ps
flat func setup WNS, SS                     +37.8 ps
flat func hold WNS, FF                      +7.9 ps
=========================================== ============

The top's own tree came out with more skew in this build (76.2 ps at SS after
repair on estimated wires, 65.7 ps routed, against 42.2 and 43.4 ps before),
from a placement that the new partition views changed. It stays inside the
80 ps limit, and the skew through the hierarchy again equals it. The
partitions' registers moved about 100 ps earlier at SS, which the ECO met with
hold buffers on the paths into the partitions (28 endpoints missed hold by up
to 9.1 ps on the extracted wires before it).
