Port buffers and the reset synchronizer's branch
================================================

Runs 004 and 005 (``--only timing,layout``) passed slack in both modes. Each still failed ``port_buffers`` on ``scan_in``::

  fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[0], ...
  fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[0], ...

In run 004 the clock tree stage had matched the port names against its
pattern the wrong way round, and buffered none. In run 005 it buffered all
eight, but setup repair in the functional mode, where ``scan_in`` is constant,
took seven of them out again (``RSZ-0059 Removed 54 buffers``). The port
buffers and the synchronizer's reset buffer are now held.

Run 005 also gave the read side's reset synchronizer a buffer of its
own on ``core_rst_n``, so that the shift removal delay lands on its two
``RESETN`` pins alone. Before, the hold repair had put an HB4 and an HB1 cell
(143 ps at SS) ahead of the whole synchronous reset.

============================ ============ ============
Figure (sign-off)            Run 004      Run 005
============================ ============ ============
setup WNS, func SS           +77.2 ps     +75.0 ps
hold WNS, worst scene        +6.9 ps      +8.4 ps
ports without a buffer       8            7
core_clk mean arrival, SS    183.1 ps     183.6 ps
clock skew, worst            14.1 ps      14.7 ps
port skew, worst             9.2 ps       9.6 ps
clock pin slew, TT           23.6 ps      23.6 ps
cell area                    2,621 um2    2,624 um2
============================ ============ ============

The flow's own extracted figures for the synchronizer's bound moved from
+19.1 ps to +31.1 ps with the separate branch.
