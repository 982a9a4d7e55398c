# Bridport-DRB

Bridport-DRB is a deterministic DDR5 read-return buffer for ASAP7 at a 1.06 GHz
core clock. Every read that the memory scheduler accepts gets a line slot, and the
line that DRAM returns for it leaves on the return port exactly L core cycles after
the accept, whatever refresh, training or read retry did to the DRAM latency. A line
that is missing at that cycle leaves as a late return. One block serves four DDR5
subchannels: four hardened `drb_subch` partitions (capture on the PHY's read clock,
elastic buffer, line assembly, issue queue) under `drb_top` (slot control, 24 SRAMs,
scheduler interface, return ports, AHB-Lite registers).

![Routed top](doc/images/drb_top.png)

The design is **not signed off**. Both levels are routed to GDS; the open items are
listed below and in `signoff/pending`.

## Targets and results

Figures come from the sign-off command on the routed layouts: partition run 008
(`runs/004_subch_reset_branch.rst`), top run 016 (`runs/011_top_first_signoff.rst`),
both at commit 8245f83 or its parents. SRAM figures rest on the kit's typical-only
views and are estimates.

| Target | Limit | Partition | Top |
|---|---|---|---|
| core_clk setup WNS, SS, func | >= 0 | +76.4 ps | +12.0 ps |
| hold WNS, worst corner and mode | >= 0 | +7.8 ps | +9.8 ps |
| core_clk insertion | 600 ps from the top's pin | 183.5 ps (partition share) | 357.5 ps mean at top registers |
| core_clk skew through the hierarchy | 100 ps | | 58 ps (from views; flat run open) |
| rd_clk insertion / skew | 350 ps / 80 ps | 180.9 ps / 13.5 ps | no tree at the top (port abuts partition pin) |
| skew per domain | 80 ps | 13.8 ps | 88.7 ps (sign-off figure, likely scan_clk in shift; open) |
| Gray buses, spread / delay | 150 ps / 700 ps | 27.6 ps / 417.5 ps (routed) | 18.8 ps / 184.5 ps (placed estimate) |
| SLVT share | 25% | 2.9% | 1.4% (placed) |
| static IR drop | 1.0% / 2.0% | 0.23% | 0.68% |
| router violations, overflow | 0 | 0, 0 | 0, 0 |
| DRC, LVS | clean | pass | not run |
| throughput | 2.0 cycles per line | 2.000 (workload run) | |
| cells (planned 11,000 / 31,000) | see `doc/specification.rst` | 15,283 routed | 39,505 routed |

## Open items

- The top fails sign-off's `port_buffers`: 1,299 DFI and read-clock ports go straight
  into the partitions' south pins with no top-level buffer.
- The testbench's `rst_fab` run still expects the fabric-reset behaviour that the
  revised interface specification replaced (listed in `signoff/pending`).
- The top's whole sign-off run (DRC, LVS, function checks), flat timing on routed
  parasitics, and the Gray-bus table from the routed top have not been run.
- The top no longer abuts the south edge (partitions lifted 0.54 um to exit
  `rd_rstN_n`), so the top floorplan check fails its abut rule.

## Building

You need the installed `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Yosys, Verilator and KLayout, with the ASAP7 platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels, the partition through global placement with its gates and equivalence proof, early sign-off of both levels |
| `make place LEVEL=drb_top` | synthesis, floorplan, grid, scan and placement of a level (partitions first) |
| `make finish LEVEL=...` | clock trees, routing, ECO, fill and GDS |
| `make signoff` | every level to GDS, the sign-off command on each, and the own checks |
| `make verify`, `make verify-cases` | the own checks (Gray buses, flat timing, targets, scan shift, four-state reset) and their bad inputs |
| `make netlist-sim` | the whole design as netlists against the reference model |
| `make model` | the Murphi models of the slot protocol (outside CI) |

`build/` holds every product; nothing built is committed. The specification is in
`doc/`, run records in `runs/`.
