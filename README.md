# Bridport-DRB

Bridport-DRB is a deterministic DDR5 read-return buffer for ASAP7 at a 1.06 GHz
core clock. Every read that the memory scheduler accepts gets a line slot, and the
line that DRAM returns for it leaves on the return port exactly L core cycles after
the accept, whatever refresh, training or read retry did to the DRAM latency. A line
that is missing at that cycle leaves as a late return. One block serves four DDR5
subchannels: four hardened `drb_subch` partitions (capture on the PHY's read clock,
elastic buffer, line assembly, issue queue) under `drb_top` (slot control, 24 SRAMs,
scheduler interface, return ports, AHB-Lite registers).

![Routed top of release 2.0: partitions, SRAMs, cells by unit, spare groups and pins by edge](doc/images/drb_top_release_2_0.png)

The picture shows the routed top of release 2.0 with its four partitions along
the south edge, the SRAM columns above them and every placed cell coloured by
its unit, the spare and tie cells in magenta, with the pins marked on their
edges. Routing is left out. The partition is
`doc/images/drb_subch_release_2_0.png`. The pictures are generated files,
drawn by `make spare-picture` with `scripts/layout_picture.py` from each
level's final DEF; the pictures of earlier releases are kept beside them.

Release 2.0 is **signed off** by one clean-checkout `make signoff` (run 055,
below). It lays both levels out again from the RTL, which now holds the
LATE_TAG register with bit 30 and holds the register block's read data and
response through a core reset, and it adds the spare cells to both levels.

## Release 2.0

The RTL holds what releases 1.1 and 1.3 added as patches: LATE_TAG, one
register a subchannel at 0x124 + 0x40*s that keeps the tag of the first late
release, with bit 30 set by a later one (`doc/interface.rst`, Registers). It
also mends the register block's response under core reset: the fabric side
reads the read data and the response into several registers at the edge at
which it sees the synchronized acknowledge, and a core reset in the two
fabric cycles before that edge could clear them under some of those
registers, so that an ERROR lost a cycle or an access after it was ignored.
They are now held through a core reset, and a read cut by core reset ends
with ERROR, or with OKAY and the register's value from before the reset
(interface, Fabric reset). The partition's stitcher and floorplan check now
know the synchronizer first stages behind `rd_rst_n`; the partition's chains
did not end on them, and its layout is release 1.2's, unchanged.

`make signoff` builds both levels with the flow (`make finish`), adds the
spare cells with the spare stage (`make release`, `spare.mk`; specification,
Spare cells) and signs off `signoff/drb_subch_spare.toml` and
`signoff/drb_top_spare.toml` beside the project's own checks. The run record
is `runs/019_release_2_0.rst`.

| Step of run 055 (`SIGNOFF_RECORD=1 make signoff`, clean clone of e506d8d) | Result |
|---|---|
| whole command | exit 0 in 108 min, every step PASS (`runs/excerpts/055_signoff.txt`) |
| both levels' layouts and the spare stage | partition GDS digest 335498a2, release 1.2's; top equal to the working build's |
| sign-off, partition (`drb_subch-spare`) | SIGNOFF PASS (28 checks): setup +71.9 ps, hold +8.5 ps, IR drop 0.18% |
| sign-off, top (`drb_top-spare`) | SIGNOFF PASS (30 checks): setup +39.0 ps at SS, hold +10.9 ps, IR drop 0.75% (VDD), power 167.7 mW; frozen against the flow's top: spare and tie cells and the fill that gave way alone |
| own checks: Gray buses, flat timing, targets, scan shift, four-state reset | all pass, and each fails on its planted fault |
| spare check and its planted faults | pass |
| netlist simulation, read clocks at random phases | 47 runs pass |
| hand-off views with spare inventories | built, in `build/spare/handoff` |

The first clean-checkout run of release 2.0 (run 052, commit 7fe3ce0) passed
every step but the top's clocks check: 18 clock pins over the 60 ps slew
limit at TT, spare flops that six groups along the east edge had hung on one
fabric clock leaf. Commit e506d8d lets one clock net take at most four spare
flops, and run 055 passes. The unit testbenches pass in CI (`make units`; `.ci/run` on a clean clone of 7fe3ce0), the
register block's core-reset phase among them.

## Earlier releases

Releases 1.1 to 1.3 were made on release 1.0's layout, without laying it out
again. Their stages (`eco.mk`, `metal.mk`, `eco/`, the ECO and metal-only
scripts in `flow/` and `scripts/`) and their sign-off configurations stay in
the tree and run at commit b4900f0, whose RTL they patch: there `make signoff`
signs off release 1.2 and `make signoff-1.3` release 1.3.

| Release | What it changed | Commit | Sign-off | Record |
|---|---|---|---|---|
| 1.0 | first layout of both levels | cc85b3b | run 026, clean-checkout `make signoff`, SIGNOFF PASS at both levels | `runs/015_release_signoff.rst` |
| 1.1 | LATE_TAG by functional ECO on the top | 18a42e9 | run 029, clean-checkout `make signoff`, SIGNOFF PASS; release checks run 030 | `runs/016_release_1_1_eco.rst` |
| 1.2 | spare cells in both levels | 63c4e1f | run 033, clean-checkout `make signoff`, SIGNOFF PASS; release checks runs 034 and 035; repeated by run 043 (c8e5936) | `runs/017_release_1_2_spares.rst` |
| 1.3 | LATE_TAG bit 30 in metal from the spare cells | cdf7b3e | not signed off: run 050, clean-checkout `make signoff-1.3`, passed every step but the top's sign-off, which the kernel stopped for memory; the partition's release check passed (run 053) | `runs/018_release_1_3_metal.rst` |

## Targets and results

Both columns are release 2.0's, from run 055 (one clean-checkout `make
signoff`: sign-off and the project's own checks: flat timing, Gray buses,
targets, scan shift, four-state reset, spare check, netlist simulation). The
partition's layout is release 1.2's, so its figures equal run 033's. Earlier
releases' figures are in their run records. SRAM figures rest on the kit's
typical-only views and are estimates. Short excerpts of the reports are kept
in `runs/excerpts/`.

| Target | Limit | Partition | Top |
|---|---|---|---|
| core_clk setup WNS, SS, func | >= 0 | +71.9 ps | +39.0 ps |
| hold WNS, worst corner and mode | >= 0 | +8.5 ps | +10.9 ps |
| flat timing across the hierarchy, setup / hold | >= 0 | | func +34.2 / +7.1 ps, shift +4,616.3 / +8.4 ps |
| core_clk insertion, top pin to every register | 600 ps | 199.2 ps inside | 383.9 ps (flat, SS) |
| core_clk skew through the hierarchy | 100 ps | | 44.2 ps at SS, 35.3 ps at FF (flat) |
| skew per domain | 80 ps | core 8.9 ps, read 9.4 ps | core 44.2 ps, fabric 22.2 ps |
| rd_clk insertion / skew | 350 ps / 80 ps | 209.0 ps / 9.4 ps | 230.5 ps / 9.4 ps (flat, from the port) |
| Gray buses, delay / spread | 700 ps / 150 ps | 167.1 ps / 7.3 ps | 466.0 ps / 60.4 ps (SS, `doc/gray_bus_table.rst`) |
| SLVT share | 25% | 2.9% | 12.6% |
| static IR drop | 1.0% / 2.0% | 0.18% | 0.75% (VDD) |
| DRC, LVS | clean | pass, pass | pass, pass |
| spare groups, farthest logic cell | 15 um / 25 um | 15 groups, 12.1 um | 103 groups, 23.6 um |
| coverage, lines / branches | 90% | 98.5% / 98.1% | 98.8% / 98.6% |
| mutants caught, all / control | 85% / 70% | 29 of 30 / 16 of 20 | 28 of 30 / 17 of 20 |
| throughput | 2.0 cycles per line | 2.000 (workload run) | 2.000 |
| netlist simulation against the reference model | every release cycle | | 47 runs pass on the final netlists |
| scan shift through every chain | pass | 8 chains | 48 chains (16 own, 32 through the partitions) |
| outline | 4,264 / 99,975 um2 | 92.34 x 46.17 um | 525.96 x 190.08 um |
| cells (planned 11,000 / 31,000) | 1.5 times the plan | 10,931 synthesized | 31,398 synthesized |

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

Release 2.0 keeps these open points (`runs/019_release_2_0.rst`). No
`--release` run of release 2.0 has been made; its figures are recorded in
`runs/signoff.csv` from run 055 for one.
The latest clock arrivals at the top are spare flops, which hang on nearby
clock leaves, at most four to a leaf: the top's own `core_clk` skew is
44.2 ps and the fabric clock's 22.2 ps at SS (limit 80), against 35.8 and
3.4 ps for the registers alone at the balance stage. A spare flop that a
later change uses is on no scan chain until that change stitches it.

Release 1.3 is not signed off (`runs/018_release_1_3_metal.rst`). Its
clean-checkout run 050 (commit cdf7b3e, which differs from b4900f0 in
documents alone) passed every step, the partition's sign-off and 12 of the
top's checks among them, until the kernel stopped the top's sign-off for
memory while other runs shared the machine; the top's sign-off was not run
again, and no `--release` run of the top was made. Release 2.0 carries
release 1.3's change in its RTL.

## Building

You need the installed `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Yosys, Verilator and KLayout, with the ASAP7 platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of both levels, the unit testbenches, the partition through global placement with its gates and equivalence proof, early sign-off of both levels |
| `make place LEVEL=drb_top` | synthesis, floorplan, grid, scan and placement of a level (partitions first) |
| `make finish LEVEL=...` | clock trees, routing, ECO, fill and GDS |
| `make release` | the spare stage on both levels' finished layouts, in `build/spare` |
| `make signoff` | both levels' layouts, the spare stage, the sign-off command on both levels, the own checks, the spare check, the netlist simulation, the checks' bad inputs and the hand-off views (results in `build/signoff_all`); `SIGNOFF_RECORD=1` also records the figures in `runs/signoff.csv` |
| `make units` | the unit testbenches of the partition, a column, the scheduler interface and the register block |
| `make check-floorplan`, `make check-floorplan-case` | the floorplan and scan check of a placed level, and the check failing on a bad floorplan, pins and chains |
| `make check-spares`, `make check-spares-case` | the spare check of both final DEFs, with the spare inventories; the check failing on a group taken out and on a floating spare input |
| `make spare-picture`, `make spare-clock-tied`, `make ahb-paths` | the layout pictures with the spares marked; the timer's setup check with the spare flops' clock pins tied; the paths between the AHB registers and their pins |
| `make verify`, `make verify-cases` | the own checks (Gray buses, flat timing, targets, scan shift, four-state reset) and their bad inputs |
| `make netlist-sim` | the whole design as netlists against the reference model |
| `make model` | the Murphi models of the slot protocol (outside CI) |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) and their manifests in `build/handoff`; `make signoff` writes the release's, with the spare inventories, in `build/spare/handoff` |
| `make picture LEVEL=...` | the layout picture of a routed level into `doc/images` |

`build/` holds every product; nothing built is committed apart from the layout
pictures, which `make picture` draws, and `doc/gray_bus_table.rst`, which
`scripts/gray_bus_doc.py` writes from the release run's Gray-bus table. The specification is in
`doc/`, run records in `runs/`.
