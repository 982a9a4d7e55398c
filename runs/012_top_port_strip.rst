Port strip under the partitions
===============================

Run 016 failed sign-off's electrical check on 1,299 south ports::

  fail port_buffers: 1299 ports meet logic with no buffer or pad between: dfi0_rddata[0],
  dfi0_rddata[100], dfi0_rddata[101], dfi0_rddata[102], dfi0_rddata[103] and 1294 more

Every DFI, read clock and read reset port met its partition's pin directly.
The partition buffers these inputs inside, but the top's check cannot see
through the partition's view. The partitions now stand on a strip of four
rows along the south edge, 3.24 um up, so that the strip stays clear of their
2 um halo, and each south port has one buffer fixed in the strip over it
(1,304 buffers, a BUFx4 SLVT on each read clock). The die grows to
525.96 x 190.08 um.

Straps beside the port pins
---------------------------

::

  violation type: Metal Spacing  srcs: net:dfi0_rddata[16] net:VDD  on Layer M5
  [WARNING DRT-9910] 41 violations are left after 3 rounds; this layout does not close.

With rows under the partitions, the core grid's M5 straps now reach the south
edge, and 41 port pins stood on the track next to a strap, where the via onto
the pin had no room. Ports under the partitions now take the nearest free
track clear of the straps (94 moved, each less than a micron from its
partition pin). The router then ended with no violation.

Read clocks and the partitions' core clock
------------------------------------------

With the read clock's port now driving a buffer, the tree builder gave each
read clock a tree of its own (51 ps), which delayed the clock against its DFI
data, and its root buffer in the strip drew the worst static drop of the
whole sign-off run of that build::

  fail drop/VDD: 3.3211 % (at most 2), 23.2 mV at clkbuf_0_rd_clk1 (208.818, 0.27)

Those nets are now left without a tree, as before, and the drop is 0.79%. The
same run found 145 scan enable pins at up to 0.53 ns of slew, behind cells
that placement had moved. Scan enable is held by case analysis in both modes,
so the tree and routing stages now repair its nets too. The final layout has
no such miss.

The builder landed the partitions' ``core_clk`` pins at 159 to 165 ps at SS,
with the top's registers at 398 to 473 ps after repair, so the skew through
the hierarchy was 148.5 ps against the limit of 100 ps. Two delay cells at
each partition pin now bring the partition's registers to the top's mean
arrival, within 10 ps at the corner where they led most.

Flat timing in shift
--------------------

Flat timing of the routed layouts (``make flat-timing``) failed hold in shift
at the top's output ports::

  shift  SS   4808.1   0.0   -66.1    -54513.3  FAIL
  Startpoint: u_sched_if.iss_ready_q[0]$_SDFF_PP0_ | Endpoint: sch_iss_ready[0] (output port clocked by scan_clk)

With the partitions' netlists loaded, the mean scan clock arrival that port
budgets count from took in the partitions' 8,300 registers, which lag the
top's by design. Sign-off reads each partition as a block and counts the top's
registers alone. In the flat session the reference is now the top register
nearest the mean of the top's own registers, and flat timing passes.

============================================== ============ ============
Figure                                         Before       After
============================================== ============ ============
ports without a buffer (sign-off)              1,299        0
router violations after the ECO                41           0
skew through the hierarchy, SS, after repair   148.5 ps     75.9 ps
setup WNS on extracted wires, before the ECO   +31.7 ps     +53.9 ps
hold cells of the ECO                          1,218        538
flat timing, shift hold WNS, SS                -66.1 ps     +35.8 ps
flat timing, func setup / hold WNS, SS         +27.1 / +26.7 +49.7 / +12.9
============================================== ============ ============

Run 021 in ``runs.csv`` is that whole run of the first strip build, numbered
after the others. The "before" figures come from the builds between the first strip and the
fixes above, at the same netlist. Sign-off timing and layout of the result is run 017 (setup +54.2 ps at SS, hold +7.3 ps at FF, IR drop 0.79%, every port buffered).
