# Dubreka-KNN

Dubreka-KNN is the k-nearest-neighbour engine of a point-cloud inference
accelerator. For each block of eight queries it finds the K nearest (K up to
32) of up to 1,024 INT8 points of up to 64 dimensions, by squared Euclidean
distance less the query's own norm. It is built in ASAP7 at 1,066 MHz (938 ps)
as a top, `knn_top`, with two kinds of hardened partition: four distance tiles
(`knn_tile`) and one selector (`knn_selector`), 41 SRAM macros in all.

![Top after routing, run 18](runs/knn_top_final.png)
![Tile after routing, run 18](runs/knn_tile_final.png)
![Selector after routing, run 18](runs/knn_selector_final.png)

**Status: release 1.0 (run 12); every level signed off again (SIGNOFF
PASS) in run 18, on the selector RTL of commit `2880b48`, from a clean clone
of one commit.** Run 12 rebuilt every level from an empty build folder on a
clean checkout (`runs/12_release.rst`; release note in
`doc/release-1.0.rst`). Run 18 (`runs/18_held_step.rst`) built every level
from an empty build folder on a fresh clone of commit `60541c7` with `make
handoff`, which runs `make signoff`. The selector now starts a step held by
the read-out in the cycle after the release, and keeps the pace of 9 cycles a
pass at K 1, D 8 that run 17 brought. The first sign-off pass failed only the
record check, on the bench's new figures; after `2edda07` recorded them, the
partitions' sign-off and the top's (`signoff run --record`) gave SIGNOFF PASS,
with setup +12.1, +5.9 and +62.2 ps at SS for the tile, the selector and the
top, hold +10.0, +9.7 and +10.0 ps at FF and static IR drop 0.37%, 0.47% and
1.83%, and every own check that `make signoff` runs passed. It is not a
release: three rows stay open in `signoff/pending`, the locked cell-count
limits, the clock balance of the port registers (the clock tree is still the
builder's, with the flow's splits), and the interface's block time where the
previous block's read-out holds back the next one.

## RTL freeze

The RTL is frozen at commit `2652486`. From that commit on, an RTL change
names in its commit message the report, review item or failing test that
calls for it. The outlines of every level (die and core) are given in the
specification, section Floorplan.

Since the freeze, the commit after run 07's record holds the RTL's assertions
off until a module's reset has been asserted on five edges in a row, in
simulation only, because the sign-off command's gate-level runs stopped at
cycle 0 at every level. Synthesis no longer sees three empty `always` blocks,
which changes the tile's netlist by three buffers. Runs 09 to 16 are built
from this RTL.

Commit `1f627a1` changes the selector, for the report "Selector step slower
than specified at small K" and the failing bench run that it names: a step
took at least about 4 x COLUMNS + 12 cycles, so at K 1 and D 8 a pass cost 20
cycles against the specification's max(8 x ceil(D/8), 4 x COLUMNS + K) = 9.
That commit issues each step 9 cycles ahead of its start and keeps the
candidates in one slot group per column, so the next step's fetch runs beside
the current step's sort. Run 17 is built from this RTL; the tile's and the
top's RTL are unchanged.

Commit `2880b48` changes the selector again, for the report "Selector: a step
held for its list half now starts 9 cycles later than before the pace change,
and slot_select is wider than the slots" and the failing bench check that it
names. A step whose list half still holds the previous block's unread final
list is now issued during the read-out and held, and it starts in the cycle
after the release, so its fetch no longer follows the wait. Blocks where the
read-out holds back the next one take the cycles they took before `1f627a1`
(635 at N 64, K 32, D 64), and the pace stays at 9 cycles a pass. The slot
select is sized by the slot count, so no gate drives an unread bit. Run 18 is
built from this RTL.

## Targets and results

Figures from the runs named; records are in `runs/`. Run 12, the release
run, rebuilt every level from the RTL of commit `2652486` (with the
simulation-only assertion guard above) with the flow of commit `79ddef7`, as
its record says. Run 18 rebuilt every level from the RTL of commit `2880b48`
and the bench of commit `60541c7`, with the flow of commit `077e73b`, whose
flow, constraints and scripts `60541c7` still has.

| target | limit | measured | run |
|---|---|---|---|
| sustained block time, N 1,024, K 32, D 64 | at most 8,192 cycles | 8,192 | bench `workload` and `falling`, commits `2652486` and `2880b48` |
| selector pace, K 1, D 8 | max(8 x ceil(D/8), 4 x COLUMNS + K) = 9 cycles a pass | 9.00 (371 and 947 cycles a block at N 256 and 768) | bench `second_cloud`, commit `2880b48` |
| block time where the read-out holds back the next block, `out_ready` high | 512 at N 64, K 32, D 64 and 5,120 at N 1,024, K 32, D 40 (open item `interface_block_time`); the bench fails above 635 and 5,435 | 635 and 5,435 | bench `second_cloud`, commit `2880b48` |
| query broadcast, bank read to first array row | equal, at most 6 cycles | 4, 4, 4, 4 | `make latency`, commits `2652486` and `2880b48` |
| row fetch, request to data at the selector | at most 8 cycles | 6, 4, 4, 6 (tiles 0 to 3) | `make latency`, commits `2652486` and `2880b48` |
| accept-or-drop compare | one cycle | 1 | `make latency`, commits `2652486` and `2880b48` |
| latencies on the routed netlists | equal to the RTL's | broadcast 4, 4, 4, 4 and fetch 6, 4, 4, 6, equal | run 18, `make latency-netlist` |
| logic cells after synthesis | about 19,000 / 21,000 / 12,000 | tile 15,632, selector 29,681, top 12,268 | run 18 sign-off runs |
| die area | at most 19,575 / 11,855 / 121,600 um2 | 19,561 / 11,845 / 121,535 um2 | run 18 sign-off runs |
| utilization at the floorplan | 54% tile, 52% selector | 54.0%, 52.6% | run 18, `make plan-checks` |
| SLVT share | at most 35% of cells | tile 0.6%, selector 0.5%, top 0.9% (routed) | run 18, `make plan-checks` |
| RTL coverage by the bench | 90% of lines and branches | tile 100% of lines and branches; selector 100% and 99.3%; top bench 99.76% and 99.42% | run 18 sign-off runs |
| mutants caught | the sign-off bars | check passes at every level: tile 27 of 30 and 19 of 20 in control logic, selector 28 of 30 and 18 of 20, top 29 of 30 and 19 of 20; the top's two survivors (19, 104), the tile's four (0, 23, 28, 106) and three of the selector's (1, 94, 96) are proved unable to change a port value, and the selector's survivor 25 changes none from the runs' random start and is caught from a start of zeros (`doc/verification.rst`) | run 18 sign-off runs |
| scan shift, every chain | pattern out after the chain length | all 12 chains of the three routed levels pass (lengths in `doc/integration.rst`) | run 18, `make scan-sim-routed` |
| control outputs after reset, four-state | none unknown | 33 signals known | `make reset-x`, commits `2652486` and `57d20e6` (CI) |
| setup at SS, extracted, mode func | no negative slack | tile +12.1 ps, selector +5.9 ps, top +62.2 ps | run 18 sign-off runs |
| hold at FF, extracted | no negative slack | tile +10.0 ps, selector +9.7 ps, top +10.0 ps | run 18 sign-off runs |
| clock-pin slew at TT | at most 60 ps | tile 52.6 ps, selector 52.9 ps, top 49.1 ps | run 18 sign-off runs |
| data slew and capacitance | Liberty's and the SDC's limits | passes at every level; worst slew at SS 223.2, 236.7 and 262.2 ps against 320; every one of the 2,594 partition inputs at the top within the limit of its view, worst 180.8 ps, least margin 138.2 ps | run 18 sign-off runs; `make partition-pins` |
| static IR drop | 2.25% top, 0.75% per partition | tile 0.37%, selector 0.47%, top 1.83% | run 18 sign-off runs |
| router violations | none | 0 at every level | run 18 sign-off runs |
| DRC and LVS | clean (ASAP7: no class beyond a stock block's) | both pass at every level | run 18 sign-off runs |
| flat timing across the levels, both modes | no negative slack | func: +5.9 ps setup at SS, +9.6 ps hold at FF; shift, read from clean constraints: +2,200.4 ps setup at SS, +9.6 ps hold at FF | run 18, `make flat-timing` |
| south-edge pin order of the routed top | the router's order | all 417 pins in order | run 18, `make check-pin-order` |
| bus plan of the routed top | latencies as specified; reset within 25 um of its copy, scan segments at most 100 um | 20 buses traced; broadcast 4 at every tile, fetch 6, 4, 4, 6; reset wires 4.8 to 6.3 um, longest scan segment 78.2 um | run 18, `make bus-plan` |
| clock arrival at port registers | within the 10 ps that the port budgets allow | port registers up to 24.7 ps (tile), 21.9 ps (selector) and 30.9 ps (top) from the mean of all registers at SS, 24.8, 17.3 and 27.8 ps at FF; the top's registers facing a partition up to 30.2 ps (tile 1) from that partition's registers at SS and 21.9 ps at FF; sign-off's port skew check passes at every level, the top's with 16.0 ps to spare at SS; no clock buffer swapped after routing | run 18, `make clock-report` |
| sign-off verdict | SIGNOFF PASS | tile, selector and top PASS | run 18 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the model's tests, the sign-off command's function checks on every level
(the bench on the RTL, coverage and mutants), the latency bench,
the tile's flow through global placement with the floorplan check, the
sign-off command's early constraint checks on every level, the scan shift of
the partitions, the four-state reset simulation, the utilization check, and
the runs that show the project's own checks failing on broken inputs.
Measured on a clean clone of commit `1566925` with an empty HOME and the
default environment (`THREADS=8`) on an otherwise idle machine, `.ci/run`
passed its 16 checks in 18.9 minutes (1,131 s); beside a full build, on
commit `b0304dd`, it took 22.1 minutes (1,324 s), on commit `40ec85a`,
beside the top's back end of run 16, 16.7 minutes (1,003 s); and on commit
`e83396a` on an otherwise idle machine, 18.0 minutes (1,083 s). With run
17's bench it passed its 16 checks in 21.4 minutes (1,286 s) on commit
`57d20e6`, beside the top's back end, and in 23.3 minutes (1,399 s) on commit
`23c6b47`, beside the own checks' broken-input runs; on commit `bec5e28`,
with nothing else running, it took 22.0 minutes (1,318 s). With run 18's
bench and RTL, on commit `8e7f99f` beside the top's back end, it passed its 16
checks in 24.1 minutes (1,445 s), on commit `985382e`, with nothing
else running, in 20.0 minutes (1,202 s), and on commit `ff9a5c6`, with
nothing else running, in 17.7 minutes (1,060 s).

Other targets:

* `make bench` runs the twelve bench runs on the RTL with Verilator, and
  `make latency` the latency bench.
* `make place-tile place-selector place-top` runs the flow through placement,
  and `make gds-tile gds-selector gds-top` through the GDS. Each stage writes
  a checkpoint under `build/` and is redone only when the content of its
  inputs changes. The top's placement reads the partitions' placed views and
  its back end their routed views, which `make abstract-final-tile
  abstract-final-selector` writes one corner a session.
* The back end of each level runs clock tree, global route, detailed route,
  ECO, touch-up, finish and GDS. The clock tree stage removes any clock
  buffer that its slow-net split left without a load; at the top it also
  splits tree nets whose buffer inputs read over 70 ps at SS (run 16). The ECO stage repairs
  the routed level on its extracted parasitics at SS and FF, in both modes,
  with incremental global routing of the nets it touched; setup repair takes
  no delay cell, and electrical repair keeps one slew margin of 30% at every
  level. The extraction runs in an OpenROAD session of its own, because
  extraction rewrites a database's wires and drops the router's patches.
  The detailed router then routes only the released nets and keeps every
  other net's wires, each route in a session of its own that reads the
  database the previous one wrote: in run 15 a route that the router stopped
  on a pin without an access point (DRT-1231) left its 2,083 violations to
  every later route of the same session (`runs/15_eco_route.rst`). Such a
  pin's net is released and a new session routes again. Where violations
  remain, the nets that the router's report names are released and routed
  again, twice at most; after that the stage takes up every signal wire and
  routes the level again from its global routes, as runs 09 to 14 did, and
  says so. It stops if the router still leaves a violation or an unrouted
  net. A last session reads the routed database, extracts it and writes
  `6_4_eco.route`: the nets released and rewired, the route sessions and
  rounds, whether the whole level was routed again, and the slack and worst
  slew before and after the route. A level that repair
  leaves unchanged keeps its wires. The touch-up stage mends the misses left
  after that route by moving cells between SLVT, LVT and RVT, which share
  footprint and pins, so no wire changes (run 11). Every session that times
  both modes, flat timing included, reads each mode from a clean constraint
  state (`flow/mode_constraints.tcl`): `read_sdc` adds to what a session
  holds, and the func multicycle from `scan_in[*]` stayed in force in shift
  until commit `077e73b`. A session stops if a path exception survives the
  switch or is in force in shift.
* `make signoff` rebuilds every level to GDS, runs the sign-off command on
  each, the partitions first, and then the project's own checks on the
  signed-off layout: the south-edge pin order of the routed top
  (`make check-pin-order`), clock arrival and skew at the port registers of
  every level (`make clock-report`), flat timing across the hierarchy in both
  modes at SS and FF (`make flat-timing`), every driver without a load
  named by kind (`make unloaded-drivers`), the bus plan traced from the routed
  top, with the reset and scan distribution (`make bus-plan`), utilization and
  SLVT share (`make plan-checks`), the scan shift on the routed netlists
  (`make scan-sim-routed`), the latency bench on them (`make latency-netlist`)
  and the slew at every partition input of the routed top against the limit
  in the partition's view (`make partition-pins`). It fails if any level's
  verdict is other than PASS or OPEN, or if any own check fails. `make
  handoff` adds the views for chip integration under `build/handoff/`
  (`make handoff-views`: GDS, LEF, Liberty and SPEF per corner, netlists with
  and without physical cells, SDC per mode, listed in `doc/integration.rst`).
  `HANDOFF_SOURCE` points the views at another build folder without
  rebuilding it.
* `make latency-netlist` runs the latency bench on the routed netlists of
  every level and requires the RTL's figures.
* `make bump-sources` writes the IR analysis' feed points into
  `signoff/knn_top.toml`. The bumps are fixed on the package's 50 um grid,
  and the script fails unless a strap of the right rail lies under each one.
* `make stage-checks-fails`, `check-floorplan-fails`, `scan-sim-fails`,
  `reset-x-fails`, `util-fails`, `check-vt-fails`, `bus-plan-fails`,
  `clock-report-fails`, `flat-timing-fails`, `check-pin-order-fails`,
  `latency-netlist-fails`, `partition-pins-fails`, `internal-checks-fails`
  and `scan-en-fails` show
  that each of the project's own checks fails on a broken input.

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
| `tb/` | the bench (`knn_tb.sv`), the latency bench and the four-state reset bench, with their shared harness (`knn_top_harness.svh`) |
| `model/` | the Python reference model and its tests |
| `tests/cases/` | stimulus files that the model wrote, and the bad inputs of the project's own checks |
| `constraints/` | SDC of each level, both modes |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, and each level's settings |
| `scripts/` | the project's own checks and reports, and small flow scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, budgets, floorplan, design review, verification, integration, release note |
| `runs/` | the run table, run records, `signoff.csv` and layout pictures |
