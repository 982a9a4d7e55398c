First sign-off of the routed partition
======================================

In run 003 the partition went from placement to GDS with the designed trees,
timed in the functional mode alone, and was judged by ``signoff run --only timing,layout``
(6 minutes). Placement, grid, routing, IR drop, clocks, constraints and power
passed. Two checks failed::

  fail port_buffers: 11 ports meet logic with no buffer or pad between: core_clk, rd_clk, scan_clk, scan_in[0], ...
  fail removal/shift/SS: -0.076462 ns, core_rst_n to u_core_rst_sync_rd.meta_q$_DFF_PN0_/RESETN
  fail hold/shift/FF: -0.019142 ns, ts_gray[13] to u_stamp.u_stamp_sync.stage_q[0][13]$_SDFF_PP0_/D; 16 of 8985 endpoints miss

The clock ports drove their muxes directly, because the stub nets had been
left unbuffered, and placement buffers no input under case analysis, which
leaves ``scan_clk`` and ``scan_in`` bare. The shift misses were never seen by
the flow, which read only the functional constraints. In shift, ``scan_clk``
reached the read side's mux at the south edge through 90 um of unbuffered wire
with a 136 ps slew, so the read side's registers took the scan clock about
40 ps after the core side's, while the inputs are timed from the mean of both.

The stages after placement now read both modes at SS and FF, each clock port
drives its mux through a buffer at the pin, ``scan_clk`` splits halfway
between the two muxes so that both domains take it at once, and ``scan_in``
gets port buffers. The added port buffer raised core insertion from 198 to
224 ps at SS. The core reset's bound to the read side's synchronizer counts
that latency in full (next section), so the trees moved to SLVT buffers, which
gave 191 ps.

============================ ============ ============
Figure                       Run 003      Run 004
============================ ============ ============
setup WNS, func SS           +195.3 ps    +77.2 ps
hold WNS, worst scene        -76.5 ps     +6.9 ps
shift hold misses            18           0
ports without a buffer       11           8
============================ ============ ============

The core reset's bound
----------------------

``core_rst_n`` has a 300 ps input delay taken from the mean core clock
arrival, and a 700 ps ``set_max_delay -ignore_clock_latency`` to the read
side's reset synchronizer. The timer counts the reference pin's latency into
the input delay (543 ps in all at SS), which leaves 157 ps inside the
partition instead of the 400 ps that the bound's comment derives. In shift the
same path needs about 55 ps at FF for the synchronizer's removal check, so the
window is narrow, and run 004's setup WNS of +77 ps is the core reset
into ``u_queue.iss_ready`` behind 143 ps of hold delay that the removal check
put on the shared reset.
