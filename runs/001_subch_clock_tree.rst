Partition clock trees from the plan
===================================

The first trees of the partition were built from the placed database with the
tree builder's defaults (run 001), then rebuilt from the clock plan (run 002).
Both runs stopped at the clock tree stage, with placement wire estimates at SS and FF.

The default run started each tree at the clock port. The builder put two
buffers on the one-row net from each port to its root mux, and the read
clock's mux stood by the north edge, where its scan and test inputs had pulled
it, a whole die height from ``rd_clk``. Hold repair then had to delay every
DFI input by the read clock's full insertion, since DFI has no minimum input
delay and is timed against the pin::

  RSZ-0508 Max buffer count reached: hold repair stopped after inserting 2693 buffers
  u_capture.g_phase[3].data_q[1]$_SDFF_PP0_/D   -267.6 (VIOLATED)

The designed run moves each root mux to the first row inside its pin, leaves
the stub from the pin to the mux unbuffered, estimates clock wires with M5's
values, and builds the trees from LVT buffers. Hold repair may use the kit's
delay cells (``HB1xp67`` to ``HB4xp67``), which the kit bars only to ease
congestion. Setup repair had sized 158 leaf buffers down for area, so the
trees are now held once built.

============================ ============== ==============
Figure (SS unless noted)     Default tree   Designed tree
============================ ============== ==============
core_clk insertion, mean     265 ps         198 ps
rd_clk insertion, mean       268 ps         192 ps
core_clk / rd_clk skew       13 / 20 ps     6 / 12 ps
rd_clk insertion at FF       146 ps         113 ps
hold cells added             2,693 (capped) 1,601
hold WNS after repair        -267.6 ps      +10.0 ps
utilization after repair     69.0%          65.4%
============================ ============== ==============

Buffers alone, with the designed tree, needed 3,524 cells and 70.5%
utilization for the same hold result. The DFI hold cost stays the largest
single item of the partition's area and is set by the specification's zero
minimum input delay on DFI.
