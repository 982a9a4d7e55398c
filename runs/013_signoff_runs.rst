Whole sign-off runs after the testbench update
==============================================

With the revised testbench, whose ``rst_fab`` run found ``ahb_hrdata``
holding read data into the fabric reset (fixed in the RTL at 6ad7815), every
run of the bench passes at both levels.

Partition, run 018
------------------

``signoff run signoff/drb_subch.toml --record`` (14 minutes) ended::

  SIGNOFF PASS drb_subch: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures equal run 008's, since the partition's layout did not change.

=============================== ===========================================
Figure                          Run 018
=============================== ===========================================
setup WNS, func SS              +76.4 ps
hold WNS, shift FF              +7.8 ps
coverage, lines / branches      98.5% / 98.0%
mutants, all / control          28 of 30 / 15 of 20
clock skew, port skew           13.8 ps / 9.0 ps
core_clk mean arrival, SS       183.5 ps
IR drop                         0.23%
DRC, LVS                        0 violations, pass
=============================== ===========================================

Top, run 019
------------

The whole top run on the build with the ``ahb_hrdata`` fix was stopped after
35 minutes, once two checks had failed::

  fail port_buffers: 4 ports meet logic with no buffer or pad between: core_rst_n, sch_acc_valid[3], sch_iss_valid[2], sch_iss_valid[3]
  fail hold/func/FF: -0.003929 ns (at least 0), sch_iss_valid[2] to u_sched_if.flush_wait_q[14]$_SDFFE_PP0P_/D; 8 of 19590 endpoints miss

Lock, size, design, structure, equivalence, bench (19 items), coverage,
crossings, gatesim (20 items), grid, mutants, LVS, RTL, parasitics, corners,
placement and DRC had passed. Setup repair at placement had taken out four
port buffers as needless, and with one of them the hold delay of
``sch_iss_valid[2]``. The flow's own hold check after the ECO did not see the
miss, because it reads all corners in one session and its port budgets count
from another reference register. The top's port buffers are now held from the
moment they are inserted.

Top, run 020
------------

With the port buffers held, ``signoff run signoff/drb_top.toml --record``
ran whole on the rebuilt top. It ended in 72 minutes::

  SIGNOFF PASS drb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The levels check found the partition's own passing run on the same GDS.

============================================== ============================
Figure                                         Run 020
============================================== ============================
setup WNS, func SS / FF                        +12.2 ps / +141.9 ps
hold WNS, func SS / FF                         +36.1 ps / +5.3 ps
setup / hold WNS, shift, worst corner          +4,771.9 ps / +16.1 ps
port register skew, core_clk, SS               28.4 ps (limit 47.2 ps)
clock pin slew, TT                             26.4 ps (limit 60 ps)
IR drop                                        0.94%
coverage, lines / branches                     98.7% / 98.5%
mutants, all / control                         28 of 30 / 17 of 20
cells placed                                   43,298
============================================== ============================

Flat timing of the same layouts, from the project's own check::

  func   SS    7.4    0.0   34.8     0.0  PASS
  func   FF  136.6    0.0    4.9     0.0  PASS
  shift  SS 4696.0    0.0   35.8     0.0  PASS
  shift  FF 5180.5    0.0    8.6     0.0  PASS
  core_clk  SS  15908  523.5  600  144.6  100  FAIL

In flat timing the partitions' core registers arrive up to 523.5 ps at SS,
against 419.7 ps for the top's latest. The tree stage balances each
partition's ``core_clk`` pin with delay cells, judging the partition's
registers by the mean of its view's minimum and maximum clock tree paths. It
stopped once the lead at FF was within 10 ps, and since the cells scale 1.7
times more at SS, its own estimate already left the partitions 39 to 56 ps
late there. A trial build (run 022) with clock buffers in their place, each sized for
the least lead at either corner by that estimate, gave 103.8 ps at SS in flat
timing (partitions up to 478.7 ps, the top up to 418.2 ps), still over the
limit, so the view's figures fall short of the partitions' flat arrival by
some 45 ps at SS and the balance has to aim from flat arrivals. The item stays open in ``signoff/pending``. The Gray-bus table,
target check, scan shift through all 48 chains and the four-state reset
simulation pass on these layouts, and each of them and flat timing fails on
its planted fault (``make verify-cases``).
