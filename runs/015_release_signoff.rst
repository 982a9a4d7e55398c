Release sign-off
================

The release is signed off by one ``make signoff`` from a clean checkout, which
builds both levels to GDS, runs the sign-off command on each and runs the
project's own checks, the netlist simulation, the checks' planted faults and
the hand-off views. Two whole runs on the working build came first.

Partition, run 024
------------------

The partition with the overrun change (a read count trailing by four core
edges, seven more registers) passed its whole run on the layouts of commit
f0d91c7, and the run recorded its figures in ``runs/signoff.csv``::

  SIGNOFF PASS drb_subch: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup is +71.7 ps at SS and hold +8.5 ps at FF, against +76.4 ps and +7.8 ps in
run 018. The mutant check caught 29 of 30 and 16 of 20.

Top, run 025
------------

The top's whole run on the same layouts failed two checks::

  fail slew/func/SS: 139 pins over; worst reset_return_q[0]$_DFF_P_/SE 0.4642 ns (at most 0.32)
  error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/shift/SS/audit.log

Every other check passed, among them slack (+43.6 ps setup at SS, +9.6 ps hold
at FF), DRC, LVS, IR drop, coverage and mutants.

- The scan enable tree had a weak inverter (``INVx1``, placed by setup repair)
  driving nine flops spread over 70 x 100 um. Scan enable is held by case
  analysis in both modes, and the flow's repairs with case ports freed only
  the port's own net, so no stage saw the tree's slew. With the case removed,
  the routed net read 453 ps at SS. The ECO stage now frees scan enable for one
  more repair (``slew_repair_case`` in the settings); it sized 10 cells and
  added 16 buffers, and the net reads 237 ps.
- The constraint audit, which runs on one thread, took 40 minutes in run 020
  and ran out its 60-minute time-out here, while other jobs loaded the machine.
  The top's configuration now gives patience 6.

Hold margin
-----------

The top's hold slack at sign-off is +9.6 ps at FF in run 025 (+5.3 ps in run
020). The ECO repairs hold to zero on the extracted wires, with the
specification's 8 ps hold uncertainty and 5% OCV already in every check, and
the flat timing check, which sees the partitions' registers directly, finds
+7.9 ps at FF. Crosstalk is not counted by sign-off, and the margin that is left
is what the repair overshoots by. A chip flow that adds crosstalk should repair
hold again at the top's ports.

Release run 026
---------------

With both fixes in (commit cc85b3b), a clean clone ran
``SIGNOFF_RECORD=1 SIGNOFF_RUN=026 make signoff`` with an empty ``build/``.
The layouts it built are the same files as the working build's (the final DEFs
of both levels have the same checksums), since every stage runs at a fixed
thread count. The summary, ``build/signoff_all/summary.txt``:

::

  Sign-off of commit cc85b3b, 0 tracked files changed, started 2026-12-23 02:34:38 UTC
  Step                   Result  Seconds  Outcome
  layout@drb_subch       PASS        124  Wrote build/flow/drb_subch/final.gds: 114 cells under drb_subch
  layout@drb_top         PASS        638  Wrote build/flow/drb_top/final.gds: 240 cells under drb_top
  signoff@drb_subch      FAIL        718  SIGNOFF PASS drb_subch: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  verify                 PASS       1011  verify: all passed
  gray-bus-doc           PASS          1  Wrote build/signoff_all/gray_bus_table.rst: 16 rows, 0 failed
  netlist-sim            PASS        773  NETLIST SIM PASS (47 runs)
  verify-cases           PASS        733  verify-cases: all passed
  netlist-sim-case       PASS        835  netlist simulation failed the inverted register, as it must
  handoff                PASS        144  handoff: views of drb_subch drb_top in build/handoff, 144 s
  signoff@drb_top        FAIL       8048  SIGNOFF PASS drb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  Finished after 9528 s, 2026-12-23 05:13:26 UTC

The script's own judgement of the sign-off steps was wrong: it compared the
whole verdict line with ``SIGNOFF PASS`` alone, so it marked both passing steps
FAIL and ended with an error, which commit 1af1531 corrects. The verdict lines
themselves (``runs/excerpts/026_signoff.txt``) are::

  SIGNOFF PASS drb_subch: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS drb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top passed with +43.6 ps of setup at SS and +9.6 ps of hold at FF, static
IR drop 1.05% (limit 2%), coverage 98.7% of lines and 98.5% of branches, and
28 of 30 and 17 of 20 mutants caught. The run recorded both levels' figures in
``runs/signoff.csv``. Its constraint audit in shift took 95 minutes, inside the
new time-out of 120.

The scan enable tree now reads 0.24 ns at the pin that was worst, and
``electrical`` passes at the top. Flat timing of the same layouts gives
65.7 ps of core skew through the hierarchy at SS and 43.9 ps at FF, the top's
own skew, with +37.8 ps of setup at SS and +7.9 ps of hold at FF. The netlist
simulation ran 47 runs (the twelve design runs, 32 more random runs at seeds 2
to 33 and three more workload runs), each with the four read clocks at phases
that its seed draws. Their 188 phases fall 16 to 22 in each tenth of the read
clock period; each run's name gives its seed, and the simulation's output its
phases.

What was not run: the four-state simulator on the whole bench (only its reset
run, in ``make verify``), and ``signoff run --release``.
