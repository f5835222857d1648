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
  The hand-off views are the top GDS, its LEF abstract, Liberty at SS, TT and
  FF, the netlist, SPEF and the SDC of both modes. No make target collects
  them yet.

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
  and writes the table below; these figures are from the placed databases of
  the frozen RTL, commit ``2652486`` (run 06).

  =======  =======  =========  =====================
  chain    flops    inverting  through
  =======  =======  =========  =====================
  0, 2,    1,687    yes        tile chain 0
  4, 6
  1, 3,    1,686    no         tile chain 1
  5, 7
  8        2,922    no         selector chain 0
  9        2,921    yes        selector chain 1
  10       1,747    yes        top's own logic
  11       1,746    no         top's own logic
  =======  =======  =========  =====================
* ``scan_en`` must be held low in functional operation.

Fabric stream
-------------

* The ingress stream is 256 bits wide, valid/ready, with ``in_last`` marking
  packet ends. Point loads use one beat every second cycle and query blocks one
  every fourth, so the fabric sees ``in_ready`` low for that share of the time.
* A CONFIG or LOAD that follows query blocks is held until their results have
  left. A host that wants loads to overlap queries must use a second engine.
