# Bridport-DRB

Bridport-DRB is a deterministic DDR5 read-return buffer for ASAP7 at a 1.06 GHz
core clock. Every read that the memory scheduler accepts gets a line slot, and the
line that DRAM returns for it leaves on the return port exactly L core cycles after
the accept, whatever refresh, training or read retry did to the DRAM latency. A line
that is missing at that cycle leaves as a late return. One block serves four DDR5
subchannels: four hardened `drb_subch` partitions (capture on the PHY's read clock,
elastic buffer, line assembly, issue queue) under `drb_top` (slot control, 24 SRAMs,
scheduler interface, return ports, AHB-Lite registers).

![Routed top of release 1.2: partitions, SRAMs, cells by unit, spare groups and pins by edge](doc/images/drb_top_release_1_2.png)

The picture shows the routed top of release 1.2 with its four partitions along
the south edge, the SRAM columns above them and every placed cell coloured by
its unit, the spare and tie cells of release 1.2 in magenta, with the pins
marked on their edges. Routing is left out. The partition of release 1.2 is
`doc/images/drb_subch_release_1_2.png`, release 1.1's top
`doc/images/drb_top_release_1_1.png`, release 1.0's top
`doc/images/drb_top.png` and its partition `doc/images/drb_subch.png`. The
pictures are generated files, drawn by `make picture LEVEL=...`, `make
eco-picture` and `make spare-picture` with `scripts/layout_picture.py` from
each level's final DEF.

Release 1.0 is **signed off** (run 026, below). Release 1.1 adds the LATE_TAG
register by a functional ECO on release 1.0's top, and is **signed off** by one
clean-checkout `make signoff` (run 029) and the release checks of both levels.
Release 1.2 adds spare cells to the released layouts of both levels and is
**signed off** by one clean-checkout `make signoff` (run 033), in its section
below with its release checks. Release 1.3, a metal-only change that adds
LATE_TAG bit 30 from release 1.2's spare cells, is built by `make
release-1.3` and is **not signed off** (next section).

## Release 1.3 (not signed off)

Release 1.3 adds LATE_TAG bit 30 (a later late release than the one whose tag
LATE_TAG holds; interface, Registers) to release 1.2's top in metal and via
layers alone. `make release-1.3` (`metal.mk`, settings in the Metal section
of `flow/drb_top.tcl`; specification, Spare cells and Metal-only change)
applies `eco/late_tag.patch` and `eco/late_tag_repeat.patch` to a copy of the
RTL and testbench, synthesizes it, cuts the cones of the five new registers
and of `rdata_q[30]` at nets that the released layout has, maps them onto the
spare masters, and wires in free spares: the new registers only on spare
flops that release 1.2 already hangs on ungated `core_clk` leaves, so that
every spare flop keeps its release 1.2 clock wiring, each used flop stitched
into a `core_clk` scan chain. Nets that lose pins keep their wires but the
cut branches; only the changed nets are routed, on M2 to M5, with every other
wire held and release 1.2's spacing rule kept around the clock wires. Every
cell, fill included, stays where it is; M6 to M9, V0 and V5 to V9 keep
release 1.2's masks.

The release is not signed off yet. `make signoff` signs off release 1.2, the
newest release that has passed in full; `make signoff-1.3` builds releases
1.0 to 1.3 and signs off release 1.3's levels, and becomes `make signoff` in
the commit of the run that passes it. A first approach moved every spare
flop's clock pin to a nearby leaf and cost setup, hold and clock slew at the
top (runs 037 to 039); it is withdrawn. A second kept the clock wiring but
missed setup at SS by 193.7 ps on the read path of bit 30, which crossed the
core twice (run 041). The third approach lays that path along its line from
a budget (`make metal-budget`): the cone cut weighs each candidate net's
distance to where it is used, the spares are refined to the least wire,
every run takes a spare `BUFx4` every 100 um and long runs route on M4 and
M5. On its working build, sign-off passes frozen (cells added, removed,
resized and moved 0; 158 nets rerouted; M1 to M5 and V1 to V4 changed),
parasitics, setup and hold at every corner (least setup +32.9 ps at SS on
`rdata_q[30]`, hold +9.4 ps at FF), the slew limits and DRC (run 049 on
commit 8d9f4b1, `runs/excerpts/release_1_3_049.txt`), and the clock checks
(run 045 on commit ee11b3c, the same shapes,
`runs/excerpts/release_1_3_044_045.txt`); the router's check of the final
database (`make metal-drc`) finds no violation, the scan shift simulation
passes through the five changed chains, the netlist simulation passes 47
runs, and the spare check passes with 65 spares used. No clean-checkout
`make signoff-1.3` has passed yet: run 046 stopped on a fault of the netlist
simulation's script, and run 047 (commit 253de31), whose every other step
and 29 of the top's sign-off checks passed (clocks, LVS, equivalence, IR drop
1.05%, power 167.5 mW among them), failed parasitics on the branches that
commit 8d9f4b1 mends (`runs/excerpts/release_1_3_047.txt`). No `--release`
run was made on release 1.3. The function checks of the patched copy (bench,
coverage, mutants) pass and run in CI. The run record, with each build, what
failed and what is left, is `runs/018_release_1_3_metal.rst`.

## Release 1.2

Release 1.2 puts groups of spare cells into the fill of release 1.0's
partition and of release 1.1's top, so that the next change can be made in
metal alone and signed off with `[frozen]` keeping `base_layers` against
release 1.2 (specification, Spare cells). `make release-1.2` runs the spare
stage (`flow/spare_eco.tcl`, settings in the Spares section of each level's
`flow/*.tcl`) on the layouts that `make release-1.0` and `make release-1.1`
build as released; neither level is synthesized, placed or routed again, and
no released cell moves or changes size. A group holds 23 spares (two scan
flops, inverters and buffers of two strengths, NAND, NOR, AND, OR, AOI, OAI,
and-or, XOR and XNOR, all RVT) and 7 tie cells: 15 groups in the partition,
103 at the top, every logic cell within 12.1 um (limit 15) and 24.0 um (limit
25) of one. The stage also routes again, under its spacing rule, the four
nets of release 1.1 that ran beside a core clock trunk, which gives back all
but 0.2 ps of the hold margin that release 1.1 lost.

Release 1.2 is commit 63c4e1f: the design, constraints, flow and sign-off
files that `make signoff` reads are those of that commit; later commits
change documents, records, the pictures, the target check's report (it now
names the registers at both ends of each skew) and make targets outside
`make signoff`, and the sign-off script, which since commit c8e5936 takes the
release to sign off. Run 043, one `SIGNOFF_RECORD=1 make signoff` from a clean
clone of c8e5936 with an empty build folder and home, exited 0 in 96 min 44 s
with every step passing, SIGNOFF PASS at both levels and the layouts and
recorded figures of run 033 (partition GDS digest 373f5f55, ECO DEF 980e5f34;
`runs/excerpts/043_signoff.txt`). Its lock check was not applicable, since
that clone stood where no locked set lies beside it; run on the working copy,
the lock check passes at both levels.

| Step of run 033 (`make signoff`, clean clone of 63c4e1f) | Result |
|---|---|
| whole command | exit 0 in 2 h 2 min, every step PASS (`runs/excerpts/033_signoff.txt`) |
| releases 1.0 and 1.1, rebuilt | partition GDS digest 373f5f55 as release 1.0; ECO top DEF as run 029 (980e5f34) |
| spare stage, both levels | 450 and 3,090 spare and tie cells; detailed route ends with 0 violations; DEFs equal to the working build's |
| sign-off, partition (`drb_subch-spare`) | SIGNOFF PASS (28 checks): setup +71.9 ps, hold +8.5 ps; frozen: 435 added, 0 removed, resized or moved |
| sign-off, top (`drb_top-spare`) | SIGNOFF PASS (30 checks): setup +44.5 ps, hold +9.4 ps at FF, power 167.5 mW; frozen: 2,987 added, 0 removed, resized or moved; equivalence to release 1.1's new-RTL netlist |
| spare check and its planted faults | pass; fails on a group taken out and on a floating spare input (`runs/excerpts/033_spares.txt`) |
| own checks: Gray buses, flat timing, targets, scan shift, four-state reset | all pass, and each fails on its planted fault |
| netlist simulation, read clocks at random phases | 47 runs pass |
| hand-off views with spare inventories | built, in `build/spare/handoff` |
| sign-off `--release`, partition (run 034) | SIGNOFF PASS (29 checks; every figure within the record) (`runs/excerpts/034_partition_release.txt`) |
| sign-off `--release`, top (run 035) | SIGNOFF PASS (31 checks; every figure within the record; IR drop 1.05% on VDD) (`runs/excerpts/035_top_release.txt`) |

Open points of release 1.2: hold at FF is +9.4 ps against release 1.0's
+9.6 ps (the trunk's coupling is back to release 1.0's, and its grounded
capacitance is 0.71 fF higher, untraced); the top's own `core_clk` skew is
73.5 ps at SS against 80 ps, its latest arrivals being spare flops; the fill
that gave way to the spares is not listed in the `[frozen]` exceptions,
because the frozen check leaves fill out of placement and fails an
exception that matches no change; a spare flop that a later change uses is on
no scan chain until that change stitches it. The run record is
`runs/017_release_1_2_spares.rst`.

## Release 1.1

Release 1.1 adds LATE_TAG, one register a subchannel at 0x124 + 0x40*s that
keeps the tag of the first late release (`doc/interface.rst`, Registers). The
frozen RTL and testbench stay as released, and the change is the patch
`eco/late_tag.patch`. `make release-1.0` builds release 1.0's layouts, and
`make release-1.1` applies the patch to a copy, synthesizes it, copies the
cones of the registers that differ into the released top, and repairs, routes
and fills only around them (specification, Functional ECO). The partition is
not touched: its final DEF is byte-identical to release 1.0's, and its GDS
equal but for the writer's date stamps (`scripts/gds_digest.py`).

Release 1.1 is commit 18a42e9: the design, constraints, flow and sign-off
files that `make signoff` reads are those of that commit; later commits
change documents, records, the floorplan check and its new make target alone.

| Step of run 029 (`make signoff`, clean clone of 18a42e9) | Result |
|---|---|
| whole command | exit 0 in 2 h 56 min, every step PASS (`runs/excerpts/029_signoff.txt`) |
| release 1.0's layouts, rebuilt | final DEFs byte-identical to run 026's; partition GDS equal but for date stamps |
| ECO on the released top | the same DEF and GDS as run 028's working build |
| sign-off, partition | SIGNOFF PASS (27 checks) |
| sign-off, ECO top | SIGNOFF PASS (30 checks): setup +46.0 ps, hold +7.8 ps at FF, IR drop 1.01% (VDD), power 167.2 mW; figures recorded |
| frozen against release 1.0 | pass: 1,047 cells added, 412 removed, none resized or moved, 2,350 nets rerouted |
| equivalence of the ECO layout to the new RTL's netlist | pass |
| own checks on the ECO layout: Gray buses, flat timing, targets, scan shift, four-state reset | all pass, and each fails on its planted fault |
| netlist simulation on the ECO layout | 47 runs pass, 188 read clock phases |
| hand-off views of the ECO top | built, in `build/eco/handoff` |
| sign-off, partition, `--release` (run 027's layout, identical) | SIGNOFF PASS (28 checks) |
| sign-off, ECO top, `--release` (run 030, on run 029's build) | SIGNOFF PASS (31 checks; every figure within the record) (`runs/excerpts/030_top_release.txt`) |
| floorplan and scan check of the ECO layout (`make check-floorplan-eco`, not part of `make signoff`) | all pass (`runs/excerpts/029_floorplan_eco.txt`) |

The first clean-checkout run of release 1.1 (run 027, commit 5bae205) exited
1: the new registers' names were written without escaping their brackets, and
the top failed parasitics, power and IR drop; commit 6692c72 mends that, and
run 028 signed off the fixed layout on the working build before run 029 ran
from a clean checkout. Hold at FF is +7.8 ps against release 1.0's +9.6 ps on
the same unchanged path, lost to coupling from the ECO's new nets onto a clock
trunk. The run record is `runs/016_release_1_1_eco.rst`.

## Release 1.0

Release 1.0 is commit cc85b3b. A clean clone of that commit ran
`SIGNOFF_RECORD=1 SIGNOFF_RUN=026 make signoff` (run 026,
`runs/015_release_signoff.rst`), which rebuilt both levels to GDS, balance and
ECO stages included, and gave:

| Step of run 026 | Result |
|---|---|
| layout of both levels from a clean checkout | 2 and 11 minutes, both to GDS; 2 h 39 min for the whole run |
| sign-off, partition | SIGNOFF PASS (27 checks passed; 6 not applicable) |
| sign-off, top | SIGNOFF PASS (29 checks passed; 5 not applicable) |
| own checks (`make verify`: Gray buses, flat timing, targets, scan shift, four-state reset) | all pass |
| netlist simulation, read clocks at random phases | 47 runs pass, 188 phases over every tenth of the period |
| planted faults of the own checks and of the netlist simulation | every check fails on its bad input |
| hand-off views of both levels (`make handoff`) | built, with manifests |

The run's own summary marks both sign-off steps FAIL although their verdicts
are SIGNOFF PASS: the script compared the whole verdict line with the
words alone, which commit 1af1531 corrects. The verdict lines are quoted in
`runs/excerpts/026_signoff.txt`.

The RTL was frozen at 6ad7815 and changed once since, in the elastic buffer's
overrun test (commit 4508e89), for a probe that overwrote unread words without
raising the overrun flag. The change and its review are rows 29 to 31 of
`doc/design_review.rst`.

## Targets and results

The Top column is release 1.2's top and the Partition column release 1.2's
partition, both from run 033 (one clean-checkout `make signoff`: sign-off and
the project's own checks: flat timing, Gray buses, targets, scan shift,
four-state reset, spare check, netlist simulation), with the IR drop from the
top's release check on the same build (run 035). Release 1.1's and release
1.0's figures are in `runs/017_release_1_2_spares.rst` and
`runs/016_release_1_1_eco.rst` (before and after) and
`runs/015_release_signoff.rst`. SRAM figures rest on the kit's typical-only
views and are estimates. Short excerpts of the reports are kept in
`runs/excerpts/`.

| Target | Limit | Partition | Top |
|---|---|---|---|
| core_clk setup WNS, SS, func | >= 0 | +71.9 ps | +44.5 ps |
| hold WNS, worst corner and mode | >= 0 | +8.5 ps | +9.4 ps (FF, func) |
| flat timing across the hierarchy, setup / hold | >= 0 | | func +37.7 / +8.1 ps, shift +4,650.7 / +8.4 ps |
| core_clk insertion, top pin to every register | 600 ps | 199.2 ps inside | 427.3 ps (flat, SS) |
| core_clk skew through the hierarchy | 100 ps | | 73.5 ps at SS, 44.4 ps at FF (flat) |
| skew per domain | 80 ps | core 8.9 ps, read 9.4 ps | core 73.5 ps, fabric 13.2 ps |
| rd_clk insertion / skew | 350 ps / 80 ps | 209.0 ps / 9.4 ps | 230.5 ps / 9.4 ps (flat, from the port) |
| Gray buses, delay / spread | 700 ps / 150 ps | 167.1 ps / 7.3 ps | 561.8 ps / 68.9 ps (SS, `doc/gray_bus_table.rst`) |
| SLVT share | 25% | 2.9% | 11.6% |
| static IR drop | 1.0% / 2.0% | 0.18% | 1.05% (VDD) |
| DRC, LVS | clean | pass, pass | pass, pass |
| spare groups, farthest logic cell | 15 um / 25 um | 15 groups, 12.1 um | 103 groups, 24.0 um |
| coverage, lines / branches | 90% | 98.5% / 98.1% | 98.8% / 98.5% |
| mutants caught, all / control | 85% / 70% | 29 of 30 / 16 of 20 | 28 of 30 / 17 of 20 |
| throughput | 2.0 cycles per line | 2.000 (workload run) | 2.000 |
| netlist simulation against the reference model | every release cycle | | 47 runs pass on the final netlists |
| scan shift through every chain | pass | 8 chains | 48 chains (16 own, 32 through the partitions) |
| outline | 4,264 / 99,975 um2 | 92.34 x 46.17 um | 525.96 x 190.08 um |
| cells (planned 11,000 / 31,000) | 1.5 times the plan | 10,931 synthesized | 31,228 synthesized |

## Open items

`signoff/pending` lists what is not checked in full:

- `bench_overrun_trail`: simulation has no wire delay, so no run can tell the
  overrun test's read count trailing by four core edges from one trailing by
  three.
- `bench_counter_saturation_signoff`: counter saturation is checked by
  `tb/run_bench.sh` on the RTL, but not among the design's runs that sign-off
  repeats on netlists and mutants, which are at its limit of twelve.

Mutants that survive are listed, each with the reason that no specified
sequence reveals it, in the specification (Verification, Surviving mutants).

Release 1.1 keeps these open points of its own: hold at FF is +7.8 ps, 1.8 ps
below release 1.0, on the same unchanged path (coupling from the ECO's new
nets onto a core clock trunk, `runs/016_release_1_1_eco.rst`), and the top's
own `core_clk` skew is 70.2 ps at SS against 80 ps (65.7 ps in release 1.0),
so it moves with placement and ECOs (`runs/014_hierarchy_balance.rst`).

Release 1.2 wins back all but 0.2 ps of that hold (+9.4 ps), and keeps these
open points (`runs/017_release_1_2_spares.rst`): at the top, spare flops hang
on clock leaves whose registers stand up to 61 um away, so 24 leaves gained
more than 3 fF, the top's own `core_clk` skew rose to 73.5 ps, the fabric
clock's to 13.2 ps and one Gray timestamp copy's spread from 43.9 to 67.9 ps,
all within their limits; the fill that gave way is not listed by name among
the frozen exceptions; a spare flop that a change uses is on no scan chain
until that change stitches it.

Release 1.3 is open (`runs/018_release_1_3_metal.rst`, What is left): no
clean-checkout `make signoff-1.3` has passed yet (run 047 of 253de31 failed
only the top's parasitics check, which commit 8d9f4b1 mends, and that commit
passes it on the working build, run 049), and no `--release` run was made;
`signoff/pending` holds no release 1.3 row, since sign-off finds nothing that
fails there. Its read path of bit 30 leaves +32.9 ps of setup at SS by
sign-off (run 049) and +13.4 ps in flat timing (run 047), against release
1.2's +44.5 and +37.7 ps, with a `BUFx2` as its last repeater; by the stage's
own extraction, not sign-off's, one net of the layout that took a 46.5 um
branch (`net17693`) has three pins up to 351 ps of slew; and the four spare
groups by the AHB registers have no buffers left.

## Building

You need the installed `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Yosys, Verilator and KLayout, with the ASAP7 platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of both levels, the partition through global placement with its gates and equivalence proof, early sign-off of both levels |
| `make place LEVEL=drb_top` | synthesis, floorplan, grid, scan and placement of a level (partitions first) |
| `make finish LEVEL=...` | clock trees, routing, ECO, fill and GDS |
| `make signoff` | release 1.0's layouts, the release 1.1 ECO on its top, release 1.2's spare stage on both levels, the sign-off command on both levels of release 1.2, the own checks, the spare check, the netlist simulation, the checks' bad inputs and the hand-off views; `SIGNOFF_RECORD=1` also records the figures in `runs/signoff.csv` |
| `make signoff-1.3` | the same for release 1.3: releases 1.0 to 1.2 as above, release 1.3's metal-only change on the top, and every step of `make signoff` on release 1.3's layouts (results in `build/signoff_all_1_3`); fails today, since release 1.3 is not signed off |
| `make release-1.0`, `make release-1.1`, `make release-1.2` | release 1.0's layouts of both levels; the release 1.1 ECO on the released top, in `build/eco`; release 1.2's spares in both levels, in `build/spare` |
| `make release-1.3`, `make check-spares-metal`, `make metal-drc`, `make metal-picture`, `make metal-budget` | release 1.3's metal-only change on release 1.2's top, in `build/metal`, with the worst path into each changed register in `metal_paths.rpt`; its spare check (with `-case`, on bad inputs); the router's rule check of its final database (with `-case`, on a planted short); its layout picture; the setup budget of bit 30's read path |
| `make check-spares`, `make check-spares-case` | the spare check of release 1.2's final DEFs, with the spare inventories; the check failing on a group taken out and on a floating spare input |
| `make spare-picture`, `make spare-clock-tied`, `make ahb-paths` | release 1.2's layout pictures with the spares marked; the timer's setup check with the spare flops' clock pins tied; the paths between the AHB registers and their pins |
| `make eco-picture` | the ECO top's layout picture with the added cells marked |
| `make check-floorplan-eco` | the floorplan and scan check on the ECO top's routed layout, against the release floorplan |
| `make verify`, `make verify-cases` | the own checks (Gray buses, flat timing, targets, scan shift, four-state reset) and their bad inputs |
| `make netlist-sim` | the whole design as netlists against the reference model |
| `make model` | the Murphi models of the slot protocol (outside CI) |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) and their manifests in `build/handoff` |
| `make picture LEVEL=...` | the layout picture of a routed level into `doc/images` |

`build/` holds every product; nothing built is committed apart from the layout
pictures, which `make picture` draws, and `doc/gray_bus_table.rst`, which
`scripts/gray_bus_doc.py` writes from the release run's Gray-bus table. The specification is in
`doc/`, run records in `runs/`.
