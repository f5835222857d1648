Design review
=============

The plan was reviewed before design work by readers who had no part in it and
had only the requirements and the plan. They worked concrete cases through it
and reported faults that they could show. A second reading of the plan later
added four cases. Each row gives the failing case, the fix that the
specification now carries, and the bench run or check that covers it. Run names
are those of ``tb/knn_tb.sv`` (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - With one selector step per candidate address, a full list rewrites 32
       entries through one write port for every survivor, so a step costs 35 to
       41 cycles against 32 and a block 8,980 to 10,516 cycles when distances
       fall with the point index.
     - One step per pass: the COLUMNS addresses of a pass from all four tiles,
       one compare of 4 x COLUMNS distances against the K-th, at most one merge
       per step, next fetch overlapped with the merge. Worst step about 45 of
       64 cycles.
     - ``workload`` (prints ``FIGURE block_cycles``, at most 8,192) and
       ``falling`` (every step merges, same bound)
   * - R2
     - high
     - Block A, then a LOAD of a new cloud or a CONFIG, then block B. The load
       could start while A still ran, so A ranked the new cloud against old
       norms, load writes met pass reads, and K or D changed mid-block.
     - A CONFIG or LOAD is held after its header until every earlier block has
       left egress.
     - ``q_q_cfg_load_q``
   * - R3
     - high
     - One norm pass filled only COLUMNS norms per tile. With N = 9, point 8 at
       tile 0 address 2 kept a stale norm in every block.
     - A norm sweep over every address, before the next block, after each load.
     - ``second_cloud`` (N = 9, then N = 1,024 over it)
   * - R4
     - medium
     - ``eg_ready`` registered on both sides of the selector boundary. When
       ``out_ready`` fell, the selector still launched beats that the top could
       not take, so beats were lost or repeated.
     - Skid buffer of four beats in the top's egress, ``eg_ready`` counting the
       beats in flight. The same rule for every registered valid/ready pair.
     - ``random_ready``
   * - R5
     - medium
     - A block right after reset, or N or D of 0, gave zero passes, so no
       last-pass marker reached the selector and the block hung. K = 40 wrote
       past a 32-entry list.
     - Reset values N 1,024, K 32, D 64 and nothing loaded; a packet with any
       field out of range is dropped whole; a block before any load gets an
       empty result.
     - ``malformed`` and ``reset_mid``
   * - R6
     - medium
     - Read priority with a two-row write buffer: after egress was held off at
       D = 8 the selector caught up with a request every cycle, the write buffer
       filled and rows were lost.
     - A tile takes at most one request every second cycle, the buffer holds
       three rows, and rows count as ready only after the worst write wait.
     - ``d8_held``, and the tile's assertions on buffer overflow and request
       spacing
   * - R7
     - medium
     - The 33.6 um query bank did not fit the 25 um strip and cannot be turned
       90 degrees, since its M4 pins would lie across the M4 tracks.
     - A strip 37 um deep, die about 476 x 238 um, bank upright with pins
       facing the logic.
     - ``scripts/check_floorplan.py`` (strip depth, orientation, channels)

The budget reading found the tile and selector utilization, the pin counts on
every edge, the M6 tracks for the feedthroughs, the boundary and long-bus
timing with the SRAM derate, the 4-cycle broadcast and the 6-cycle fetch
holding.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R8
     - high
     - Points are loaded at D = 64, then a CONFIG sets D = 32 and K = 1. Point A
       (0 in dimensions 0 to 31, 10 in 32 to 63) keeps its 64-dimension norm of
       3,200 and loses to point B (norm 1) for an all-zero query, though A is
       at distance 0. Raising N after a load has the same effect.
     - Any legal CONFIG, like any legal LOAD, marks the norms stale, and a sweep
       runs before the next block. The tiles take candidate dimensions D and
       above as zero in every pass.
     - ``config_after_load``
   * - R9
     - high
     - N = 8, K = 8, D = 8 gives one merge per block. With ``out_ready`` low
       and three blocks, block 3's only merge would write the list half that
       still holds block 1's unread list.
     - Each list half carries an unread-final-list flag, and every merge, a
       block's first included, waits until its destination half has been read
       out.
     - ``held_blocks``
   * - R10
     - high
     - A cloud sent as two LOAD packets: the second could be accepted during
       the sweep started by the first, and its writes could meet the sweep's
       reads on the single-port SRAMs. A CONFIG in that window would change D
       mid-sweep.
     - Already excluded by the schedule: a sweep runs only for a block that is
       waiting in the bank, and a CONFIG or LOAD behind that block is held until
       it has left egress. Two LOADs in a row start no sweep.
     - ``split_load``
   * - R11
     - medium
     - A one-cycle reset during read-out: the top's logic left reset two cycles
       before the selector entered it, so old ``eg_*`` beats and drained pulses
       reached the running top.
     - The top's own reset is stretched 8 cycles past the registered reset,
       longer than the partitions' 2-cycle delay plus their boundary registers.
     - ``reset_mid`` (one-cycle pulse during read-out)

Clock plan review
-----------------

The clock plan in the floorplan note (section Clocking) was read before the
tree is rebuilt by a reader who had no part in it, with the requirements and
the plan documents only. The cases below are open. None is covered by a run
yet, since the tree of run 12 is still the one in the flow, and the plan must
take each fix before it is built.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - high
     - The windows stack: a port register may sit 10 ps from its level's
       mean and each mean 10 ps from the common arrival A, so two port
       registers on one hop can be 40 ps apart, past the plan's own 25 ps
       port skew. The earliest arrivals in the budgets subtract only one
       10 ps, which leaves -9 and 0 ps where 11 and 20 ps are assumed.
     - Bound every port register to A itself at SS and FF (or split the
       window 5 + 5 ps), and redo the earliest arrivals and the launch share
       with the window actually built.
     - open, no run
   * - C2
     - high
     - A spine chained from one end with delay only at its root puts each
       later leaf one buffer (20 to 30 ps at SS) behind the first, and a
       south-edge spine on M5 runs against that layer's direction.
     - Drive each spine from its middle with equal stages to every leaf,
       allow a trim per leaf before routing, and run edge spines on M4 or M6.
     - open, no run
   * - C3
     - high
     - The spines miss most port registers: 808 of the selector's 905 sit on
       its west and east edges, and the tile's feedthrough stations stand near
       the middle of the tile, not at its inner edge.
     - Side-edge spines for the selector and a mid-tile branch for the tile,
       from one balanced root, and the rule that makes a register a port
       register stated in the plan.
     - open, no run
   * - C4
     - high
     - On-chip variation on the long unshared branches (the selector and the
       inner tiles part at the clock pin, about 440 ps at SS) adds about 30 ps
       of setup and 18 ps of hold pessimism in flat timing that no level's own
       analysis sees.
     - List the common point and unshared delay of every hop at SS and FF,
       and take the excess into the budgets' split and earliest arrivals.
     - open, no run
   * - C5
     - high
     - Tap chains matched at SS do not stay matched at FF: delay cells, clock
       buffers and the trunk's wire scale differently (FF/SS of 0.590, 0.596
       and 0.608 at the three levels in run 12), and A is defined at SS only.
     - Define A at FF too, with the same window, build the chains from the
       trunk's own buffer at one threshold voltage, and check both corners.
     - open, no run
   * - C6
     - medium
     - A of about 440 ps is not derived: the outer taps may need a fifth
       trunk stage, and the partition means come from run 12's trees, which
       were mended after routing as the plan no longer allows.
     - Set A from the largest tap arrival without a chain plus that branch's
       mean, once the partitions are rebuilt, and tabulate the trunk stages at
       SS and FF.
     - open, no run
   * - C7
     - high
     - The top's ingress and egress delays count from the mean clock arrival.
       With A at 440 ps and the router clocked at the pin, egress setup at SS
       needs about 542 ps against 535, and ingress hold at FF about 250 ps of
       padding.
     - State the reference of the top's port delays in the constraints and
       the interface note, hand A over to integration, or clock the ingress
       and egress groups from an early tap and time them from the pin.
     - open, no run
   * - C8
     - medium
     - The top's groups leave out the ingress registers and the reset
       copies, place the query bank at the centre where it stands under
       tile 0, and give the top's port registers no spine although the
       builder left them 36.8 and 44.0 ps from the mean in run 12.
     - List every top group with place, tap and target, and give the station
       groups a spine or show that the builder holds them within the window.
     - open, no run
   * - C9
     - medium
     - The slew target is given at TT, while the plan expects about 70 ps at
       SS, and the checks carry no slew item. Run 12 met its clock slew only
       with the swaps after routing that the plan rules out.
     - State the bound at each corner that is checked, plan for at most
       55 ps at SS, and add slew to the checks.
     - open, no run
   * - C10
     - medium
     - An SRAM clock pin behind a leaf buffer is one buffer late (about 15 to
       25 ps at SS), and hold into the SRAM from an early port register then
       rests on a typical-only view that cannot show an FF miss.
     - Give each SRAM pin a target arrival, offset its leaf buffer, report all
       41 pins at SS and FF, and keep a stated hold margin on SRAM inputs.
     - open, no run
   * - C11
     - medium
     - Clock gates and scan shift are not covered: which registers sit behind
       the gates, how a gated port register joins a spine, and scan chains
       stitched across groups up to 20 ps apart against 21 ps of
       clock-to-output at FF.
     - Keep port registers ungated, list the gates, and order chains within
       a clock group or add lock-up latches, with a shift hold report at FF.
     - open, no run
   * - C12
     - medium
     - The checks compare means per level and would miss a hold or setup
       failure between an actual launch and capture pair, and they have no
       remedy for a miss after routing.
     - Measure launch and capture arrivals of every cross-level hop on the
       flat routed design at SS and FF, and define the trim allowed after
       routing.
     - open, no run
