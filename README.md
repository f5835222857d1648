# Dubreka-KNN

Dubreka-KNN is the k-nearest-neighbour engine of a point-cloud inference
accelerator. For each block of eight queries it finds the K nearest (K up to
32) of up to 1,024 INT8 points of up to 64 dimensions, by squared Euclidean
distance less the query's own norm. It is built in ASAP7 at 1,066 MHz (938 ps)
as a top, `knn_top`, with two kinds of hardened partition: four distance tiles
(`knn_tile`) and one selector (`knn_selector`), 41 SRAM macros in all.

![Top after routing](runs/knn_top_final.png)
![Tile after routing](runs/knn_tile_final.png)
![Selector after routing](runs/knn_selector_final.png)

**Status: not signed off.** Every level is routed, streamed to GDS and judged
by a full sign-off run: the partitions in run 06, the top in run 07. All three
end SIGNOFF OPEN, with DRC, LVS, equivalence, bench, coverage and mutants
passing at every level and every miss listed in `signoff/pending`: setup and
hold by a few ps at the top and by up to 31 ps in the selector, clock and data
slew, gate-level simulation, IR drop at the selector and the top, the tile's
five router markers, and the top's copy of the partitions' LEF. The
gate-level misses are mended in the RTL since (see below), and that check now
passes on the same netlists. No level has
yet had repair on extracted parasitics. Flat timing across the levels misses
by 14.8 ps at SS and FF.

Since run 07 the flow has changed: the tile's SRAMs stand apart, slow clock
nets are split after the tree is built, and the ECO stage is rewritten. Run 08,
a rebuild of the partitions with these changes, was cut off before sign-off
(`runs/08_partial_rebuild.rst`); the figures below are still those of runs 06
and 07.

## RTL freeze

The RTL is frozen at commit `2652486`. From that commit on, an RTL change
names in its commit message the report, review item or failing test that
calls for it. The outlines of every level (die and core) are given in the
specification, section Floorplan.

Since the freeze, the commit after run 07's record holds the RTL's assertions
off until a module's reset has been asserted on five edges in a row, in
simulation only, because the sign-off command's gate-level runs stopped at
cycle 0 at every level. Synthesis no longer sees three empty `always` blocks,
which changes the tile's netlist by three buffers, so the layouts of runs 06
and 07 predate this RTL and every level is rebuilt in the next pass.

## Targets and results

Figures from the runs named; records are in `runs/`. Run 06 is the first full
pass: RTL of commit `2652486`, partitions built by the flow of commit
`62539f2` and their sign-off runs reading the configuration and open items of
commit `b850257`. Run 07 took the top from its floorplan to GDS with the flow
of commit `1db8992` on run 06's partitions, and its sign-off run read the
configuration and open items of the commit that carries its record.

| target | limit | measured | run |
|---|---|---|---|
| sustained block time, N 1,024, K 32, D 64 | at most 8,192 cycles | 8,192 | bench `workload` and `falling`, commit `2652486` |
| query broadcast, bank read to first array row | equal, at most 6 cycles | 4, 4, 4, 4 | `make latency`, commit `2652486` |
| row fetch, request to data at the selector | at most 8 cycles | 6, 4, 4, 6 (tiles 0 to 3) | `make latency`, commit `2652486` |
| accept-or-drop compare | one cycle | 1 | `make latency`, commit `2652486` |
| logic cells after synthesis | about 19,000 / 21,000 / 12,000 | tile 15,632, selector 29,608, top 12,260 | run 06 |
| utilization at the floorplan | 54% tile, 52% selector | 54.0%, 52.0% | run 06, `make check-utilization` |
| SLVT share | at most 35% of cells | tile 0.6%, selector 0.8%, top 0.7% (routed) | runs 06 and 07, `make check-vt-final` |
| RTL coverage by the bench | 90% of lines and branches | 100% of lines and branches (tile); selector 100% and 99.2%; top bench 99.75% and 99.39% | run 06 sign-off runs |
| mutants caught | the sign-off bars | check passes at every level; 3 survivors at the top, listed in `doc/verification.rst` | run 06 sign-off runs |
| scan shift, every chain | pattern out after the chain length | all 12 chains of the three placed levels pass (lengths in `doc/integration.rst`) | `make scan-sim` |
| control outputs after reset, four-state | none unknown | 33 signals known | `make reset-x`, commit `2652486` |
| setup at SS, extracted, mode func | no negative slack | tile -10.1 ps (1 endpoint), selector -31.4 ps (50), top -2.1 ps (1) | sign-off runs 06 and 07 |
| hold at FF, extracted | no negative slack | tile +2.3 ps, selector -1.9 ps (1 endpoint), top -6.7 ps (func, 5) and -10.6 ps (shift, 29) | sign-off runs 06 and 07 |
| clock-pin slew at TT | at most 60 ps | tile 166.1 ps (3 pins), selector 70.2 ps (15 pins), top 93.4 ps (19 pins) | sign-off runs 06 and 07 |
| static IR drop | 2.25% top, 0.75% per partition | tile 0.73%, selector 1.58%, top 3.86% (VDD) and 4.49% (VSS) | sign-off runs 06 and 07 |
| router violations | none | tile 5 (M4 spacing at SRAM pin 0), selector 0, top 0 | sign-off runs 06 and 07 |
| DRC and LVS | clean (ASAP7: no class beyond a stock block's) | both pass at every level | sign-off runs 06 and 07 |
| flat timing across the levels, both modes | no negative slack | func: -14.8 ps setup at SS, -6.7 ps hold at FF; shift: -14.8 ps hold at FF | run 07, `make flat-timing` |
| bus plan of the routed top | latencies as specified | 20 buses traced; broadcast 4 at every tile, fetch 6, 4, 4, 6 | run 07, `make bus-plan` |
| clock arrival, partition registers against the top's, SS | no limit of its own; measured for the port budgets | partitions 444.8 to 458.9 ps, top mean 446.6 ps; top registers facing tile 0 36.1 ps late | run 07, `make clock-report` |
| sign-off verdict | SIGNOFF PASS | tile OPEN, selector OPEN, top OPEN | runs 06 and 07 |

Every miss is a row of `signoff/pending` with its figure and cause.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the model's tests, the sign-off command's function checks on every level
(the bench on the RTL, coverage, and mutants at the top), the latency bench,
the tile's flow through global placement with the floorplan check, the
sign-off command's early constraint checks on every level, the scan shift of
the partitions, the four-state reset simulation, the utilization check, and
the runs that show the project's own checks failing on broken inputs.

Other targets:

* `make bench` runs the twelve bench runs on the RTL with Verilator, and
  `make latency` the latency bench.
* `make place-tile place-selector place-top` runs the flow through placement,
  and `make gds-tile gds-selector gds-top` through the GDS. Each stage writes
  a checkpoint under `build/` and is redone only when the content of its
  inputs changes. The top's placement reads the partitions' placed views and
  its back end their routed views, which `make abstract-final-tile
  abstract-final-selector` writes one corner a session.
* `make signoff` rebuilds every level to GDS and runs the sign-off command on
  each, the partitions first. `make handoff` adds the project's own reports on
  the result: clock arrival and skew at the port registers of every level
  (`make clock-report`), flat timing across the hierarchy in both modes at SS
  and FF (`make flat-timing`), the bus plan traced from the routed top
  (`make bus-plan`), utilization and SLVT share (`make plan-checks`) and the
  scan shift (`make scan-sim`).
* `make eco-tile` and `make eco-selector` run the ECO stage on a routed
  partition. It is not in the chain: its detailed route crashed in run 06.
  It has since been rewritten to route the whole level again from fresh
  global routes, and has not been run in that form.
* `make bump-sources` writes the IR analysis' feed points, which follow the
  top's M9 straps, into `signoff/knn_top.toml`.
* `make stage-checks-fails`, `check-floorplan-fails`, `scan-sim-fails`,
  `reset-x-fails`, `util-fails`, `check-vt-fails`, `bus-plan-fails`,
  `clock-report-fails` and `flat-timing-fails` show that each of the
  project's own checks fails on a broken input.

`build/` may be a link to a cache folder. Nothing under it is committed.

## Tools

* `signoff`, the machine's sign-off command. Only its SIGNOFF PASS counts as
  signed off.
* Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator, Icarus
  Verilog, KLayout, and Python 3 with pytest. The ASAP7 platform files are
  read from `$FLOW_HOME/platforms/asap7` where they are installed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; sizes in `knn_pkg.sv` |
| `models/` | behavioural models of the SRAM macros and the clock-gate cell |
| `tb/` | the bench (`knn_tb.sv`), the latency bench and the four-state reset bench |
| `model/` | the Python reference model and its tests |
| `tests/cases/` | stimulus files that the model wrote, and the bad inputs of the project's own checks |
| `constraints/` | SDC of each level, both modes |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, and each level's settings |
| `scripts/` | the project's own checks and reports, and small flow scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, budgets, floorplan, design review, verification, integration |
| `runs/` | the run table, run records, `signoff.csv` and layout pictures |
