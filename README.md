# Dubreka-KNN

Dubreka-KNN is the k-nearest-neighbour engine of a point-cloud inference
accelerator. For each block of eight queries it finds the K nearest (K up to
32) of up to 1,024 INT8 points of up to 64 dimensions, by squared Euclidean
distance less the query's own norm. It is built in ASAP7 at 1,066 MHz (938 ps)
as a top, `knn_top`, with two kinds of hardened partition: four distance tiles
(`knn_tile`) and one selector (`knn_selector`), 41 SRAM macros in all.

![Top level after placement, partitions as abstracts](runs/knn_top_place.png)

**Status: not signed off.** Every level is placed at full size on its designed
floorplan at the real clock, and the bench, coverage and mutants pass. The
partitions reach global route with no overflow and positive setup and hold at
SS and FF (runs 04 and 05), but neither is detailed-routed yet: the tile
stopped with 5 router violations, and the selector, whose register-file pins
were off the M4 tracks in run 04, had not finished its first detailed-route
pass of run 05. The top has no clock tree or routing, so there is no
GDS, no extracted timing, no flat timing, no IR-drop figure and no full
sign-off run at any level. The RTL is not frozen.

## Targets and results

Figures from the runs named; records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| sustained block time, N 1,024, K 32, D 64 | at most 8,192 cycles | 8,192 | bench `workload` and `falling`, commit `bd742c9` |
| query broadcast, bank read to first array row | equal, at most 6 cycles | 4, 4, 4, 4 | `make latency`, commit `bd742c9` |
| row fetch, request to data at the selector | at most 8 cycles | 6, 4, 4, 6 (tiles 0 to 3) | `make latency`, commit `bd742c9` |
| accept-or-drop compare | one cycle | 1 | `make latency`, commit `bd742c9` |
| setup at SS after placement (ideal clock) | WNS at least -47 ps | tile +74.5 ps, selector +45.6 ps, top +168.3 ps | runs 02 and 03 |
| logic cells after synthesis | about 19,000 / 21,000 / 12,000 | tile 15,632, selector 29,590, top 12,328 | runs 01 and 03 |
| utilization at the floorplan | 54% tile, 52% selector | 54.0%, 52.0% | run 03 |
| SLVT share | at most 35% of cells | 0% at placement | run 03 |
| RTL coverage by the bench | 90% of lines and branches | 99.75% of lines, 99.39% of branches | `signoff run --only coverage`, commit `01dc8da` |
| mutants caught | 26 of 30 and 14 of 20 | check passes, 3 survivors listed in `doc/verification.rst` | `signoff run --only mutants`, commit `bd742c9` |
| scan shift, every chain | pattern out after the chain length | all 6 chains of the three levels pass | `make scan-sim` on run 03's databases |
| control outputs after reset, four-state | none unknown | 33 signals known | `make reset-x`, commit `5ee641c` |
| setup and hold at global route, SS and FF (partitions) | no negative slack | tile +11.3 / +10.7 ps, selector +13.4 / +16.3 ps (setup / hold at SS) | runs 04 and 05 |
| setup and hold with extracted parasitics, both modes | no negative slack | not yet measured | |
| static IR drop | 2.25% top, 0.75% per partition | not yet measured | |
| DRC and LVS | clean | not yet run | |
| flat timing across the levels, both modes | no negative slack | not yet run | |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the model's tests, the sign-off command's function checks on every level
(the bench on the RTL, and mutants at the top), the latency bench, the tile's
flow through global placement with the floorplan check, and the sign-off
command's early constraint checks on every level.

Other targets:

* `make bench` runs the twelve bench runs on the RTL with Verilator.
* `make latency` runs the latency bench, and `make model-test` the model's tests.
* `make place-tile place-selector place-top` runs the flow through placement.
  Each stage writes a checkpoint under `build/` and is redone only when the
  content of its inputs changes.
* `make check-floorplan-LEVEL` holds a placed level to its floorplan and scan
  targets, and `make stage-checks-fails`, `make check-floorplan-fails`,
  `make scan-sim-fails` and `make reset-x-fails` show that the project's own
  checks fail on broken inputs.
* `make scan-sim` shifts every scan chain of the placed levels, and
  `make reset-x` runs the four-state reset simulation in Icarus.
* `make early` runs the sign-off command's early checks on every level.
* `flow/backend.mk` adds the clock tree, routing, finish, stream and sign-off
  stages (`cts-tile`, `route-tile`, `gds-tile`, `signoff-tile` and the same for
  the selector). `make signoff`, which is to rebuild every level to GDS and
  run the sign-off command on each, is not written yet.

`build/` may be a link to a cache folder. Nothing under it is committed.

## Tools

* `signoff`, the machine's sign-off command. Only its SIGNOFF PASS counts as
  signed off.
* Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and
  Python 3 with pytest. The ASAP7 platform files are read from
  `$FLOW_HOME/platforms/asap7` where they are installed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; sizes in `knn_pkg.sv` |
| `models/` | behavioural models of the SRAM macros and the clock-gate cell |
| `tb/` | the bench (`knn_tb.sv`) and the latency bench |
| `model/` | the Python reference model and its tests |
| `tests/cases/` | stimulus files that the model wrote, and the floorplan check's bad case |
| `constraints/` | SDC of each level, both modes |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, and each level's settings |
| `scripts/` | the project's own checks and small flow scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, budgets, floorplan, design review, verification, integration |
| `runs/` | the run table, run records and layout pictures |
