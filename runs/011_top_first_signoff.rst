First sign-off of the routed top
================================

The top went from placement to GDS with the trees of run 009 and the routing
of run 010, with the partitions' views and GDS from their final layout, and
was judged by ``signoff run signoff/drb_top.toml --only timing,layout``
(44 minutes). Placement, grid, power, macros, parasitics, slack, corners, IR
drop, clocks, exceptions, constraints, SDC and routing passed. Antenna does
not apply on ASAP7. One check failed::

  fail port_buffers: 1299 ports meet logic with no buffer or pad between: dfi0_rddata[0],
  dfi0_rddata[100], dfi0_rddata[101], dfi0_rddata[102], dfi0_rddata[103] and 1294 more

The floorplan puts every DFI and read clock port on the south edge straight
under the partition pin that it feeds, so the top has no cell between them.
The partition buffers these inputs inside, which the top's check cannot see
through the partition's view. A buffer at each port needs rows under the
partitions for 1,300 cells, or a change of the plan, and is open.

==================================== ============ ============
Figure (sign-off)                    SS           FF
==================================== ============ ============
setup WNS, func                      +12.0 ps     +155.9 ps
hold WNS, func                       +33.8 ps     +9.8 ps
setup WNS, shift                     +4,673.6 ps  +5,203.0 ps
hold WNS, shift                      +39.9 ps     +14.7 ps
core_clk mean arrival, func          357.5 ps     226.6 ps
port register skew, core_clk         22.2 ps      16.5 ps
clock skew (sign-off figure)         88.7 ps
clock pin slew, TT                   24.4 ps
router violations                    0
IR drop                              0.68 %
cell area                            5,837.8 um2
==================================== ============ ============

Timing is by the partitions' Liberty views, not flat, and every path through
an SRAM rests on the kit's typical-only SRAM views, so those slacks are
estimates. DRC and LVS were not run here.
