# Bridport-DRB

Bridport-DRB is a deterministic DDR5 read-return buffer for ASAP7 at a 1.06 GHz
core clock. Every read that the memory scheduler accepts gets a line slot, and the
line that DRAM returns for it leaves on the return port exactly L core cycles after
the accept, whatever refresh, training or read retry did to the DRAM latency. A line
that is missing at that cycle leaves as a late return. One block serves four DDR5
subchannels: four hardened `drb_subch` partitions (capture on the PHY's read clock,
elastic buffer, line assembly, issue queue) under `drb_top` (slot control, 24 SRAMs,
scheduler interface, return ports, AHB-Lite registers).

![Routed top: partitions, SRAMs, cells by unit and pins by edge](doc/images/drb_top.png)

The picture shows the routed top with its four partitions along the south
edge, the SRAM columns above them and every placed cell coloured by its unit,
with the pins marked on their edges. Routing is left out. The partition's
picture, with its own units, is `doc/images/drb_subch.png`. Both pictures are
generated files, drawn by `make picture LEVEL=...` with
`scripts/layout_picture.py` from each level's final DEF.

The design is **not signed off**. Both levels pass the sign-off command
(SIGNOFF PASS, partition run 018 and top run 020, on layouts that commit
dd6789d builds), but the project's flat timing check still finds 144.6 ps of
core clock skew through the hierarchy at SS against 100 ps. The open items are listed below and in
`signoff/pending`.

## RTL freeze

The RTL is frozen at commit 6ad7815. Any later RTL change must give its
reason from a report, a review or a failing test, and CI runs coverage and
mutants on every landing.

## Targets and results

Figures come from the sign-off command on the routed layouts, partition run
018 and top run 020 (`runs/013_signoff_runs.rst`), and from the project's own
checks on the same layouts (`make verify SUBCH_STAGE=final TOP_STAGE=final`).
SRAM figures rest on the kit's typical-only views and are estimates. The
sign-off verdicts and the flat timing tables are kept in `runs/excerpts/`.

| Target | Limit | Partition (run 018) | Top (run 020) |
|---|---|---|---|
| core_clk setup WNS, SS, func | >= 0 | +76.4 ps | +12.2 ps |
| hold WNS, worst corner and mode | >= 0 | +7.8 ps | +5.3 ps |
| flat timing across the hierarchy, setup / hold | >= 0 | | func +7.4 / +4.9 ps, shift +4,696 / +8.6 ps |
| core_clk insertion, top pin to every register | 600 ps | 207.0 ps inside | 523.5 ps (flat, SS) |
| core_clk skew through the hierarchy | 100 ps | | 144.6 ps at SS, 72.1 ps at FF (flat; open) |
| skew per domain | 80 ps | core 6.4 ps, read 14.7 ps | core 44.6 ps, fabric 3.0 ps (sign-off's overall clock_skew figure, not broken down by clock: 159.6 ps) |
| rd_clk insertion / skew | 350 ps / 80 ps | 212.4 ps / 14.7 ps | 233.3 ps / 14.7 ps (flat, from the port) |
| Gray buses, delay / spread | 700 ps / 150 ps | | 539.9 ps / 60.7 ps (routed, SS) |
| SLVT share | 25% | 2.9% | 10.1% |
| static IR drop | 1.0% / 2.0% | 0.23% | 0.94% |
| router violations, DRC, LVS | clean | 0, pass, pass | 0, pass, pass |
| coverage, lines / branches | 90% | 98.5% / 98.0% | 98.7% / 98.5% |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 15 | 28 / 17 |
| throughput | 2.0 cycles per line | 2.000 (workload run) | 2.000 |
| netlist simulation against the reference model, read clocks at random phases | every release cycle | | 14 runs pass on the final netlists |
| scan shift through every chain | pass | 8 chains | 48 chains (16 own, 32 through the partitions) |
| cells (planned 11,000 / 31,000) | see `doc/specification.rst` | 15,283 routed | 43,298 routed |

## Open items

- Flat timing puts the partitions' core registers up to 104 ps after the top's
  latest at SS, for a skew of 144.6 ps through the hierarchy against 100 ps.
  The tree stage balances the partitions' clock pins by their views' clock
  tree paths, which fall short of the flat arrival, with delay cells that
  scale more at SS than at FF (`runs/013_signoff_runs.rst`).
- The bench does not reach counter saturation, does not probe the overrun
  threshold closely, and does not check `scan_out` (`signoff/pending`). A probe
  with read clocks faster than specified overwrote unread buffer words without
  raising the overrun flag.
- Mutants that survive are listed by the sign-off run's `mutants/mutants.csv`.
  For each survivor of runs 018 and 020, the specification (Verification,
  Surviving mutants) names the run that now catches it or the reason that no
  specified sequence reveals it.

## Building

You need the installed `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Yosys, Verilator and KLayout, with the ASAP7 platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of both levels, the partition through global placement with its gates and equivalence proof, early sign-off of both levels |
| `make place LEVEL=drb_top` | synthesis, floorplan, grid, scan and placement of a level (partitions first) |
| `make finish LEVEL=...` | clock trees, routing, ECO, fill and GDS |
| `make signoff` | every level to GDS, the sign-off command on each, and the own checks |
| `make verify`, `make verify-cases` | the own checks (Gray buses, flat timing, targets, scan shift, four-state reset) and their bad inputs |
| `make netlist-sim` | the whole design as netlists against the reference model |
| `make model` | the Murphi models of the slot protocol (outside CI) |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) and their manifests in `build/handoff` |
| `make picture LEVEL=...` | the layout picture of a routed level into `doc/images` |

`build/` holds every product; nothing built is committed apart from the layout
pictures, which `make picture` draws. The specification is in
`doc/`, run records in `runs/`.
