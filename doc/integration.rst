Integration notes
=================

These notes are for the team that places ``knn_top`` in the accelerator. The
ports and their behaviour are defined in the interface document, and the plan
of the block in the specification.

Placement
---------

* The block is a hard macro of 510.35 x 238.14 um. Its long south edge abuts the
  fabric router, and every signal pin lies on that edge, in the order that the
  floorplan document lists. Nothing enters from the other three edges.
* The block routes signals up to M7. M8 and M9 carry its power grid, and the
  accelerator's micro-bumps land on the M9 straps, VDD and VSS each on a 50 um
  grid under 16 um pads. The static-drop budget of the block is 3% per rail,
  shared as 2.25% at the top and 0.75% inside each partition.
* The block contains hardened partitions whose GDS is merged into the top's GDS.
  The views that integration receives are listed under Hand-off views.

Clock and reset
---------------

* ``clk`` is the 1,066 MHz controller clock shared with the fabric. The block's
  port budgets are 375 ps on every input and output in mode ``func``, counted
  from the mean clock arrival at the block's port registers. The fabric must
  deliver ``clk`` to the block pin with the latency that balances its own
  registers against that arrival, which the timing views state.
* ``rst_n`` is synchronous and active low. It needs no minimum width: a single
  low sample clears the whole engine. ``in_ready`` rises within 16 cycles of the
  release.

Scan
----

* Twelve chains, ``scan_in[i]`` to ``scan_out[i]``, shift at 100 MHz with
  ``scan_en`` high. Chains 0 to 7 run through the tiles (two each, tile t owning
  chains 2t and 2t+1), 8 and 9 through the selector and 10 and 11 through the
  top's own logic. ASAP7's scan flop has only an inverted output, so a chain may
  invert its data. ``make scan-sim`` shifts every chain of each placed level
  and ``make scan-sim-routed`` of each routed level, and both write the table
  below. The figures are from the routed databases of run 18, in which every
  chain passed. The selector's chains have grown with the slot groups and the
  issue logic since the frozen RTL.

  =======  =======  =========  =====================
  chain    flops    inverting  through
  =======  =======  =========  =====================
  0, 2,    1,687    yes        tile chain 0
  4, 6
  1, 3,    1,686    no         tile chain 1
  5, 7
  8        3,049    yes        selector chain 0
  9        3,049    yes        selector chain 1
  10       1,749    yes        top's own logic
  11       1,748    no         top's own logic
  =======  =======  =========  =====================
* ``scan_en`` must be held low in functional operation.

Fabric stream
-------------

* The ingress stream is 256 bits wide, valid/ready, with ``in_last`` marking
  packet ends. Sustained, point loads use one beat every second cycle and query
  blocks one every fourth, so once the four-beat input buffer has filled the
  fabric sees ``in_ready`` low for that share of the time. The first four beats
  of a packet can be taken at full rate.
* A CONFIG or LOAD that follows query blocks is held until their results have
  left. A host that wants loads to overlap queries must use a second engine.

Hand-off views
--------------

``make handoff`` writes the views of ``knn_top``, ``knn_tile`` and
``knn_selector`` into ``build/handoff/<level>/`` once every level is signed
off, and then runs the pin order check and the project's reports.
``make handoff-views`` writes the views alone from the routed levels in
``build/``. With ``HANDOFF_SOURCE=<folder>`` it reads the routed levels of
another build, which it never rebuilds, and still writes under ``build/``.

=============  ==========================================  =====================================================
view           file under ``build/handoff/<level>/``       written by
=============  ==========================================  =====================================================
GDS            ``<level>.gds``                             the stream stage (``make gds-<level>``), copied
LEF abstract   ``<level>.lef``                             ``flow/abstract_final.tcl`` (partitions) or
                                                           ``scripts/handoff_timing.tcl`` (top), SS session
Liberty        ``<level>_slow.lib`` (SS),                  the same scripts, one session a corner
               ``<level>_typical.lib`` (TT),
               ``<level>_fast.lib`` (FF)
SPEF           ``<level>_slow.spef``,                      the same sessions as the Liberty views
               ``<level>_typical.spef``,
               ``<level>_fast.spef``
netlist        ``<level>.v``                               ``scripts/handoff_netlist.tcl``
full netlist   ``<level>_physical.v``                      ``scripts/handoff_netlist.tcl``
SDC            ``<level>_func.sdc``,                       ``scripts/handoff_sdc.tcl``, one session a mode
               ``<level>_shift.sdc``
=============  ==========================================  =====================================================

The partitions' LEF, Liberty and SPEF are those of the routed abstract stage
(``make abstract-final-tile``, ``make abstract-final-selector``), read from
``build/<level>/final/``. Every other view is written from the routed database
``build/<level>/6_final.odb``, and the GDS is ``build/<level>/6_final.gds``.

* The top's GDS has the partitions' own GDS merged in. The SRAMs and register
  files have no layout in the PDK and stay empty cells.
* A timing view is written with the clock propagated through the built tree
  and without the input driving cell, which would otherwise count into every
  arc. The top's SDC sets the driving cell in every session, so the top's
  script skips that command while it reads the SDC. Each corner is written
  in a session of its own, because with several corners loaded the fast view
  took the slow clock-to-output.
* Every input pin of a partition's timing view has a transition limit: the
  kit's 320 ps less the slew that the pin's own wire adds on the way to its
  loads, at that corner. At SS on the routed tile these run from 161 to 319 ps (a
  feedthrough input whose first buffer stands 179 um inside is the lowest),
  on the selector from 274 to 319 ps (views written from run 12's databases).
  The view's setup and hold constraints are scalar and assume a sharp edge at
  the pin, so a slow edge's extra delay in the first cell inside (up to
  100 ps for an HB4xp67 at SS) is seen by flat timing, not by the view.
* The PDK has one set of extraction rules, so the three SPEF files of a level
  hold the same parasitics, named after the corner that they were written in.
* ``<level>.v`` leaves out the fill, decap and tap cells (the masters of class
  CORE SPACER and CORE WELLTAP) and is the netlist for timing and simulation.
  ``<level>_physical.v`` keeps them and has the supply ports, because those
  cells connect to nothing else. The top's netlists instantiate ``knn_tile``
  and ``knn_selector`` as cells.
* The SDC files hold the constraints of each mode as the tools read them on
  the routed level with its SS parasitics, in ps and fF. The clock is
  propagated, and every port delay refers to the clock pin of the register
  whose arrival is nearest the mean (``-reference_pin``). The SDC of each
  level is read with its own driving cell and load at the ports.

Estimates
~~~~~~~~~

The PDK's SRAM and register-file views are typical only. The flow reads them at
SS and FF as well, with twice the on-chip derate on their arcs. Every figure
that rests on those views is therefore an estimate, at every corner:

* in the tile's Liberty views, every arc that passes through an SRAM
  (256x128, 256x64 or 256x32),
* in the selector's, every arc that passes through a list register file
  (64x64),
* in the top's, every arc through the query bank (128x64) or through a
  partition's view,
* any setup or hold slack that integration computes from those arcs.

Runs
~~~~

In run 12, the release run, ``make handoff`` ran on a clean checkout from an
empty build folder: it rebuilt and signed off every level (all three SIGNOFF
PASS in its second pass), wrote every view with ``make handoff-views``, one
session a corner, and ran ``check-pin-order``, ``clock-report``,
``flat-timing``, ``bus-plan``, ``plan-checks``, ``scan-sim-routed`` and
``latency-netlist``, which all passed (``runs/12_release.rst``).

In run 11 the same views and checks were run one target at a time on the
signed-off levels of that run.

Before that, the views of every level were written by ``make handoff-views`` with
``HANDOFF_SOURCE`` set to a build in which the partitions and the top had gone
through the ECO, finish and stream stages, in 3.5 minutes with four threads.
That build had not been signed off, so ``make handoff`` itself has not run.
The netlists of the tile differ by 201,594 fill, decap and tap cells, those of
the selector by 133,293 and those of the top by 733,779. ``make
check-pin-order`` passed on that build's top and ``make
check-pin-order-fails`` failed its bad copy, as it must.

Earlier, the targets ran on stand-ins built by the flow of commit
``533e588``:

* the placed top (``make place-top``), for the netlists, the SDC and the pin
  order check. Its timing views need extracted parasitics, so the script
  stops on a placed top.
* a tile after detailed routing, for the top's timing script (one SS session
  of 21 s). Its SS view differs from the routed abstract stage's in the
  clock-to-output arcs alone, which are up to 15.3 ps shorter. The script
  reads the SDC after extraction and the abstract stage before it, so each
  refers the port delays to another register. Read in the abstract stage's
  order, the script wrote the abstract stage's view exactly.

Unloaded drivers in flat timing
-------------------------------

Flat timing reads the sign-off netlist and parasitics of every level, and in
run 12 it counted 1,951 drivers at each corner that have no load, and so no
parasitics. ``make unloaded-drivers`` lists them from the same netlists and SS
parasitics and names the kind and level of each. It fails on a driver of no
known kind and on a count other than flat timing's. On the sign-off outputs of
run 12 it gave the table below, with the four tiles counted together. Run 14
counted 1,956: the top has 178 dummy loads (three more) and two clock split
buffers without sinks, the partitions are as in run 12 (``runs/14_clean_checkout.rst``). Run 16 counted
1,948, flat timing and ``make unloaded-drivers`` alike: the clock tree stage
now removes a clock buffer left without a load, so the six of the selector
and the two of the top are gone, and the top has 178 dummy loads
(``runs/16_session_route.rst``). Run 18 counted 1,952, flat timing and
``make unloaded-drivers`` alike, of the kinds below: the top's tree has 186
dummy loads and the selector's 414 (``runs/18_held_step.rst``).

=============================================  =====  =====  ========  =====
kind                                           top    tiles  selector  total
=============================================  =====  =====  ========  =====
clock tree dummy load (``clkload*``)           175    916    418       1,509
256x32 norm SRAM, read bits 22 to 31           0      40     0         40
64x64 list register file, read bits 35 to 63   0      0      232       232
array east edge, ``query_out`` inverter        0      128    0         128
array south edge, ``candidate_out`` inverter   0      24     0         24
selector ``row_valid_q`` inverter              0      0      4         4
``knn_sort`` key bit 10 (``key_out[10]``)      0      0      8         8
clock split buffer without sinks               0      0      6         6
total                                          175    1,108  668       1,951
=============================================  =====  =====  ========  =====

The first three kinds are expected:

* The clock tree builder adds dummy loads at the leaves to even out their
  capacitance, and leaves their outputs open (229 in each tile).
* The norm SRAM is 32 bits wide and a norm has 22. A list entry has 35 bits
  and its register file 64. The read bits above the data drive nets with no
  load.

The outer tiles' feedthrough outputs, which the top leaves open, are not in
the count, because the tile's own SPEF annotates their nets up to the port.

The other kinds are cells that serve no function:

* Each processing element passes its operands east and south. In the last
  column and the last row those outputs go nowhere. The operand registers still
  feed the multiplier, but synthesis keeps the boundary of ``knn_pe``, so the
  inverter that makes a port's value from its register's QN stays. That is
  four INVx1 in each east-column element and three in each south-row element,
  38 in each tile.
* ``knn_fetch`` reads its ``row_valid`` input in an assertion alone, which
  synthesis drops. The selector's four ``row_valid_q`` registers, which are
  now only links in a scan chain, and their four inverters serve nothing.
* Bit 10 of a sort key marks a slot entry against a list entry, and
  ``knn_sort`` orders equal distances by it. ``knn_merge`` drops that bit
  when it registers ``key_out``, so the OA21x2 that drives it in each of the
  eight merge units serves nothing.
* The clock tree stage splits a slow leaf net by moving the sinks that lie
  beyond half the farthest one's distance to a new buffer. When that is every
  sink of the net (8 of 8 and 10 of 10 in the selector's run 12 log), the old
  buffer keeps its input on the tree and drives nothing. Six BUFx12 are left
  so in the selector (``clock_split_0_4``, ``0_6``, ``1_1``, ``1_3``, ``1_4``
  and ``1_5``), and they still switch with the clock. The tile has none; the
  top had none in run 12 and two in run 14. Since commit ``d067f8a`` the
  clock tree stage removes every clock buffer without a load, and any buffer
  that then feeds nothing; run 16 has none.

The kinds were read at SS only. The FF run of flat timing counts the same
1,951, from the same netlists. ``make unloaded-drivers-fails`` gives the script
a logic gate with an open output and a line cut short, and it fails on both.
