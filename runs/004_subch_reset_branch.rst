Core reset branch and the whole sign-off run
============================================

With the port buffers held (run 006), ``signoff run --only timing,layout``
passed every check, and the whole sign-off run (13 minutes) passed lock,
size, structure, design, equivalence, RTL, crossings, placement, grid,
routing, parasitics, electrical, slack, corners, clocks, constraints,
exceptions, power, IR drop, DRC, LVS and mutants. It failed the testbench
checks, whose failures come from the testbench and the column RTL being
revised at the same time, not from the partition's layout::

  fail run/test=random: BENCH FAIL: cycle 4901: subchannel 0: ... valid release of accept 19 (slot 19) has wrong data
  fail run/test=rst_core: BENCH FAIL: cycle 4858: BLOCK_STATUS in the drain window: read of 004 gave 000000f0, expected 00000040
  error run: runs/signoff.csv has no row for drb_subch: run once with --record, and commit it

The timing reports showed that the shift removal delay for the read side's
reset synchronizer still sat at the ``core_rst_n`` port, ahead of the whole
synchronous reset: hold repair had put an HB3 and an HB1 cell (91 ps at SS)
on the port net instead of on the synchronizer's own buffer. The nets from
the port to that buffer are now held, so the delay lands on the branch.

=============================================== ============ ============
Figure                                          Run 006      Run 007
=============================================== ============ ============
core_rst_n to core registers, worst setup, SS   +69.5 ps     +180.5 ps
synchronizer recovery, SS                       +78.1 ps     +69.2 ps
synchronizer bound (700 ps), SS                 +31.5 ps     +23.1 ps
setup WNS, func SS (sign-off)                   +84.0 ps     +76.4 ps
hold WNS, worst scene (sign-off)                +4.9 ps      +7.8 ps
=============================================== ============ ============

``core_rst_n`` reaches 2,091 timing endpoints, the 2,086 core registers, the
synchronizer's two ``RESETN`` pins and three other endpoints. Sign-off's
setup figure is now the synchronizer's recovery check. The bound of 700 ps
keeps only 23 ps, because its input delay counts the reference pin's clock
latency (see run 003).

Run 007 was made with ``--record``, which wrote ``runs/signoff.csv``. The
whole run on the same layout (run 008, 12 minutes) passed every check of the
layout, timing, equivalence and crossings, and DRC with the 15,932 markers of
the 14 rules that stock blocks break too left unjudged. It failed only what
the testbench decides (``bench``, ``coverage``, ``mutants`` and ``gatesim`` on
``test=rst_fab``, AHB outputs in a fabric reset, from the register file being
revised at the same time) and ``record``, which wants the testbench's
throughput and the synthesized cell count in ``runs/signoff.csv`` as well.
