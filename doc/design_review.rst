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
