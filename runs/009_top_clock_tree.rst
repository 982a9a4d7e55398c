Top clock trees from the plan
=============================

The top's first trees were built from its placed database with the stage
script that the partition uses, extended for the top. ``core_clk`` enters at
the centre of the north edge, drives its ``drb_clock_mux`` through a port
buffer, and reaches 7,564 register pins, 20 clock gates of the return port
banks, 24 SRAM clock pins and the four partitions' ``core_clk`` pins, which
the port feeds directly. The figures below are the flow's own, on placement
wire estimates at SS and FF.

Partitions and SRAMs
--------------------

The stub from the port buffer to the mux also feeds the partitions, so it is
left to the tree builder, which balances the mux's tree against the
partitions' insertion from their views (``min_clock_tree_path`` and
``max_clock_tree_path``, 162 to 197 ps at SS). The partitions' pins are
reached about 196 ps after the port at SS, and their registers land among the
top's. The SRAM clock pins are taken off before the tree is built, because
each has 25 fF of input. Hung straight on a leaf, they slowed that leaf's
registers to 432 ps against a mean of 385 ps. Each now gets a buffer of its
own, fed four levels above the nearest register leaf, which clocks it 50 to
100 ps ahead of its neighbours. The SRAMs' 50 ps input hold then costs few
delay cells, and their setup has several hundred ps to spare.

Scan clock
----------

In shift the partitions' scan_clk pins and the fabric domain took the scan
clock 225 ps and 275 ps ahead of the core registers, and hold repair padded
every path from the partitions into the top::

  HOLD shift_FF: 3147 failing endpoints, WNS -224.8
  u_subch -> u_line_store/wd_in: 2560
  [INFO RSZ-0032] Inserted 12726 hold buffers.
  u_slot_ctrl1.report_valid_q$_SDFF_PP0_/D  -133.6 (VIOLATED)   shift FF

The partitions now have a scan clock branch of their own, and after the trees
stand each branch that takes scan_clk ahead of the core registers gets SLVT
delay cells at its head until it lags them by up to 10 ps at the corner where
it led most (five cells for the fabric branch, four for the partitions).

The builder's skew on purpose then put the return port registers up to 40 ps
ahead of the mean arrival, from which their outputs' hold is counted, and
hold repair on global routes took 6,821 delay cells at the return ports. The
trees are now built without skew on purpose.

=============================================== ============ ============
Figure                                          First tree   Final tree
=============================================== ============ ============
core_clk insertion, SS (top registers)          382 to 437   378 to 419
core_clk skew, SS / FF                          55 / 55      41 / 31
partition pins, SS                              212          196
skew through the hierarchy, SS / FF             58 / 55      58 / 42
SRAM clock pins, SS                             339 to 375   282 to 403
fab_clk insertion / skew, SS                    125 / 4      125 / 2
shift hold misses at FF before repair           3,147        183
hold cells at the tree stage                    12,726       1,352
hold cells on global routes                     6,821        36
=============================================== ============ ============

Sign-off (run 016) measured the port registers within 22 ps of the mean at
every corner (limit 47 ps) and a clock pin slew of 24 ps (limit 60 ps).
