Verification
============

The engine is verified at its ports by one self-checking bench,
``tb/knn_tb.sv``, written from the interface document and not from the RTL. It
tests the partitions where they stand. Its reference is its own SystemVerilog
code, and the Python model in ``model/`` is a second, separate reading of the
interface: the bench also checks two case files that the model wrote. A second
bench, ``tb/knn_latency_tb.sv``, measures the internal latencies that the
specification bounds.

Bench runs
----------

Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` only if every
egress beat matched the reference and no protocol check fired. The protocol
checks hold in every run: ``out_valid`` stays high with stable data until the
beat is taken, no beat is exchanged during reset, ``in_ready`` rises within 16
edges of the release and ``out_valid`` stays low until then.

======================  ==============================================================
run                     what it drives
======================  ==============================================================
``workload``            N 1,024, K 32, D 64 at the reset values, four blocks back to
                        back; prints ``FIGURE block_cycles`` and gives the activity
                        for power
``falling``             distances that fall with the point index, so every step
                        merges; fails above 8,192 cycles a block
``q_q_cfg_load_q``      Q, Q, CONFIG, LOAD, Q back to back
``second_cloud``        a cloud of N 9, then a cloud of N 1,024 over it, then four
                        blocks at N 112, K 32 and D 64, each of which must take 14
                        passes of 64 cycles. Five blocks at N 256 and five at N 768
                        follow on the points still loaded, all with K 1 and D 8.
                        The extra passes at N 768 give the cost of a pass
                        (``FIGURE pass_cycles``), which fails above
                        max(8 x ceil(D/8), 4 x COLUMNS + K) cycles. A new load of
                        1,024 points then carries six blocks at N 64, K 32, D 64
                        and six at N 1,024, K 32, D 40, where one block's read-out
                        holds back the next. Their steady times between first
                        result beats fail above the figures met before commit
                        ``1f627a1`` at the built COLUMNS, so that the open item
                        ``interface_block_time`` does not grow. These are 1,024
                        and 10,240 cycles at COLUMNS 1, 635 and 5,435 at 2, and
                        575 and 4,095 at 3, and the run fails at any other COLUMNS
``random_ready``        ``out_ready`` random every cycle, gaps on ``in_valid``, 21
                        blocks over 8 configurations
``malformed``           every row of the interface's error table, unknown types and a
                        query right after reset, then one-beat packets of types 0, 3
                        and 9 whose N, K and D bits would form a legal CONFIG, each
                        followed by a block that must keep the K of the last CONFIG
``d8_held``             D 8, ``out_ready`` held low for a whole block
``reset_mid``           six resets in loading, passes, sweep, read-out and inside a
                        packet, one-edge pulses among them, each followed by a beat
                        at the first ready edge
``ties_extremes``       duplicate points and features of -128 and 127, then two
                        blocks at N 32, K 8 and D 64. The second block's K nearest
                        points are those of its first step (indices 0 to 7), and
                        every one of their distances lies above the first block's
                        K-th, so a first step that is compared with the old K-th
                        entry loses them
``config_after_load``   D lowered and raised, and N raised, after a load
``held_blocks``         N, K and D of 8, three blocks behind a low ``out_ready``
``split_load``          a cloud in two LOAD packets, then a CONFIG and queries
======================  ==============================================================

All twelve runs take under 4 s together after a Verilator build of 40 to
65 s with four jobs (``make bench``).

Internal checks
---------------

Some registers have a duty that no port shows. ``tb/knn_internal_checks.sv``
binds checks into every instance of their module. They run in ``make bench``
and ``make latency``, on the RTL only: the sign-off command's bench may not
reach inside the design, and its mutant runs simulate a flattened netlist in
which these registers have no names.

=================  ===========================  ==============================================
check              bound into                   fails when
=================  ===========================  ==============================================
staging word       ``knn_candidate_store``,     the register changes while ``clk`` is low, since
                   every column                 a register holds its value for a whole cycle
current word       ``knn_candidate_store``,     the same, for the current-word register
                   every column
accumulator hold   every ``knn_pe``             the accumulator changes at an array clock edge
                                                at which the PE's stage has no valid word
=================  ===========================  ==============================================

``make internal-checks-fails`` builds the latency bench on two broken copies of
the RTL under ``build/bench/internal_fails`` and requires each to stop with its
check's message. ``tests/cases/bad_staging_clock.sed`` clocks the staging gates
from ``~clk``, and ``tests/cases/bad_accumulate.sed`` lets every PE accumulate
at each array clock edge. Both fail as they must, in about 13 s together.

Latency bench
-------------

``make latency`` drives a block through the engine and probes the stations by
name. It fails if the broadcast latencies differ between tiles or exceed 6
cycles, if a fetch latency exceeds 8 cycles, or if the accept-or-drop compare
takes other than one cycle.

``make latency-netlist`` runs the same bench on the top's netlist with the
partitions' netlists under it, and then requires its eight broadcast and fetch
figures to equal those of the RTL run. Each netlist is written from
``build/LEVEL/6_final.odb`` (``LATENCY_STAGE`` picks another database, and
``LATENCY_NETLISTS="knn_top=FILE knn_tile=FILE knn_selector=FILE"`` takes given
netlists instead, such as those of a sign-off run). Cells are modelled from the
kit's TT Liberty, as for the scan check, and the SRAMs and the clock gate by the
models in ``models/``.

The netlists keep no register names, so ``tb/latency_netlist.py`` finds each
probed register by its fan-in. A register's sources are the ports, registers,
latches and macro pins that reach its data input through logic. Reset
registers are those whose fan-in reaches no input but ``rst_n``, and they are
set aside.

=========================  ===============================================================
probe                      register in the netlist
=========================  ===============================================================
bank read                  the register of ``u_query_bank`` with the same sources as the
                           SRAM's read enable
bank output                the register of ``u_query_bank`` fed by the bank read register
                           alone
station                    the tile's ``bcast_valid`` pin
tile input                 the tile's register fed by its ``bcast_valid`` pin alone
first array row            the register of ``u_array`` fed by the tile input register alone
selector request           the selector's ``req<t>_valid`` pin
selector input             the selector's register fed by its ``row<t>_valid`` pin alone
=========================  ===============================================================

Every probe must be found exactly once, or the run stops. The merge units'
accept flag has no load and is removed by synthesis, so the compare is measured
on the RTL alone. Inside a partition the probes are found from its pins, so a
register lost or added between a pin and the probe moves the probe with it and
is not seen. Between the bank and a tile pin, and between the selector's
request and row pins, both ends are found independently, so a lost or extra
station there changes a figure.

``make latency-netlist-fails`` replaces the broadcast station register of
``u_tile1`` in the top netlist by an inverter from its data input
(``tests/cases/bad_latency_station.py``) and requires the comparison to fail on
``bcast_latency_tile1`` alone.

Results so far, with ``LATENCY_STAGE=5_place`` on placed netlists (``make
THREADS=4 place-top`` at commit ``533e588``, whose RTL is the current one):

=========================  ===================================================================
run                        result
=========================  ===================================================================
``latency-netlist``        broadcast 4, 4, 4, 4 and fetch 6, 4, 4, 6 on both,
                           ``LATENCY NETLIST PASS``, in about 6 minutes, nearly all of them
                           the Verilator build
``latency-netlist-fails``  ``bcast_latency_tile1`` 4 on the RTL and 3 on the bad netlist, the
                           other seven equal, ``LATENCY NETLIST FAIL``. The bench itself also
                           reports tile 1's stages 1 and 2 in the same cycle.
=========================  ===================================================================

On the routed netlists (``6_final``) of runs 11 and 12 ``make latency-netlist``
gave the same figures and ``LATENCY NETLIST PASS``.

Mutants
-------

``signoff run signoff/knn_top.toml --only lock,design,bench,mutants --out
build/mut`` draws 30 mutants over all modules and 20 more in control logic,
and simulates each in the twelve bench runs on a flattened netlist of the RTL.
The draw is the tool's and is not changed here.

=====================================  ==============  ==============  =========================
run                                    all modules     control logic   survivors
=====================================  ==============  ==============  =========================
bench of commit ``533e588``            29 of 30        19 of 20        19, 91
bench of commit ``e96bf80``            29 of 30        20 of 20        19
bench of commit ``6b5f6de`` (run 17)  29 of 30        20 of 20        19
bench of commit ``2880b48``            29 of 30        19 of 20        19, 104
=====================================  ==============  ==============  =========================

Up to run 17 the tool set aside and redrew mutant 18 (a candidate SRAM's enable
stuck at 1) and mutant 104 (``stage_valid[3]`` stuck at 1 as the accumulate
enable of PE (1, 0) in tile 1). The CI step on commit ``e96bf80``
(``--only lock,design,bench,coverage,mutants``) gives the same figures. On the
bench and RTL of commit ``2880b48`` the tool sets aside only mutant 18, and
mutant 104 survives. We ran the tool on commit ``c3f32eb`` as well, and there
it still set 104 aside, so the change comes with the new bench or selector RTL,
not with the tool.

==============================================  ===========================================================
mutant                                          answer
==============================================  ===========================================================
91, bit 0 of ``PARSE_HOLD`` inverted in         caught by ``malformed``. The inverted constant is
``state == PARSE_HOLD`` for ``config_apply``    ``PARSE_HEADER``, so the held header is applied whenever
in ingress                                      the parser waits for a header with no block outstanding.
                                                A one-beat packet of another type whose ignored bits form
                                                a legal CONFIG then sets N, K and D, and the next block
                                                came back with K 2 in place of 16 (``mutants/runs/91.log``,
                                                10 errors and ``BENCH FAIL``).
19, clock inverted at the CLK pin of            survives, with the proof below. The rising-edge check on
``u_tile1.u_candidates.gen_staging[0]``         the staging word sees it in the own benches
                                                (``make internal-checks-fails``).
104, ``stage_valid`` stuck at 1 as a PE's       set aside by the tool up to run 17, and a survivor since
accumulate enable                               commit ``2880b48``, with the proof below. The
                                                accumulator-hold check sees it in the own benches.
==============================================  ===========================================================

**Proof for mutant 19.** With ``~clk`` at its CLK pin, the clock gate's latch
is open while ``clk`` is high and closes at the falling edge. The staging
register then loads at the falling edge of each cycle in which its enable
(``pending_valid_q`` for column 0) is high, where the unmutated register loads
at the rising edge that ends the same cycle. The word it loads (``landing``)
comes from the SRAM output and ``pending_word_q``, which change at rising edges
only, so both registers take the same word in the same cycle and differ only in
the second half of that cycle.

The staging register has one reader, the current-word register, which samples
it at the rising edge that ends a cycle with a segment's first word in the tile
input register. A difference can therefore reach a register only if such a
cycle m also has a column-0 load pending. That load belongs to a read command
that was in the tile input register in cycle m-1, and the sequencer sends
column 0's reads READ_LEAD = 8 cycles ahead of their segment's first word, so
that segment starts in cycle m+7. Segments are 16 or 8 words long and every
pass is a multiple of 8 words, so two segment starts are at least 8 cycles
apart and none can start in cycle m. Reads past address 255 are left out, which
removes loads and adds none, and a reset clears ``pending_valid_q`` and the tile
input register together.

No port and no register sampled at a rising edge ever differs, so no zero-delay
bench at the ports can catch this mutant. In silicon the staging register would
have half a cycle less for the SRAM's access, which is a matter of timing.

**Proof for mutant 104.** The accumulator of PE (1, 0) in tile 1 then loads
``total`` at every edge of the array clock, not only at the edges at which its
stage (``stage_valid[3]``) holds a valid word. The extra loads come at edges at
which another stage or the tile input register keeps the array clock enabled.
Nothing else in the PE changes. The operand and product registers do not depend
on the accumulator, and ``sum_q`` still loads only at ``valid && last``.

The accumulator is read only through ``total``, which ignores it at a word with
``first``. An extra load can therefore reach ``sum_q`` only if a valid word
without ``first`` reaches stage 3 one edge after a cycle without a valid word
there. That never happens, because a pass reaches every stage in consecutive
cycles:

* the word generator changes ``generator_valid`` only when ``word_free`` is
  high, which with a valid word means that ``generator_dim`` equals
  ``config_last_dim``, and the same compare marks that word last, so a pass
  starts at dimension 0 with ``first`` and then gives one word each cycle until
  its last word;
* the slot delay line, the bank's read and output registers, the broadcast
  station, the tile input register and ``stage_valid`` pass a word on at every
  edge, with no enable and no stall, and ``in_valid``, ``out_ready`` and the
  order of packets act only on whether a pass starts;
* a reset can only cut a pass short, since the top's reset clears the valid
  flags of the words in flight and the tile's reset clears the tile input
  register and ``stage_valid`` one edge later, and the top leaves its reset
  after the tile with an idle generator.

At every valid word of a pass the mutated accumulator therefore holds the
design's value, and ``sum_q`` takes the design's sum at the last word. The
tool's mutated netlist passed all twelve runs from the runs' own start, from a
start of zeros and from a second random start (``mutants/runs/104.log.cmd`` with
``+verilator+rand+reset+0`` and ``+2``). On a scratch copy of the RTL in which
only this PE was mutated, an unmutated accumulator beside it gave the same
``sum_q`` in every run, including runs with 60 random resets and with 30 rounds
of CONFIG, LOAD and QUERY back to back, and the accumulator-hold check of
``make bench`` stopped every run at this PE. The copy is not committed.

Partition mutants
~~~~~~~~~~~~~~~~~

The partitions' configurations draw their own mutants from their own RTL and
run the same twelve bench runs on them, with the mutant in all four tiles. We
ran ``signoff run signoff/knn_tile.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/mut/knn_tile``, and the same
for ``knn_selector``, on the bench of each commit below. CI runs the same
checks on both partitions, beside the top's.

=============================  ===========  ===========  ===========  ===========
bench                          tile, all    tile,        selector,    selector,
                                            control      all          control
=============================  ===========  ===========  ===========  ===========
commit ``5bedf8b`` (run 12)    27 of 30     19 of 20     29 of 30     16 of 20
commit ``bebb4c0``             27 of 30     19 of 20     29 of 30     17 of 20
commit ``6b5f6de`` (run 17)    27 of 30     19 of 20     28 of 30     18 of 20
commit ``2880b48``             27 of 30     19 of 20     28 of 30     18 of 20
=============================  ===========  ===========  ===========  ===========

Both tile runs set aside mutants 8 (a clock gate's scan enable), 90 and 109 (a
candidate word select stuck at 1). Bench runs and coverage passed in all four
runs. Eight of the nine survivors change no value at any port, and each has its
proof below. The ninth only delayed result beats, and the block-time check in
``second_cloud`` now catches it.

============  =============================================  =============================================================
mutant        change                                         answer
============  =============================================  =============================================================
tile 0        bit 0 of ``TILE_ROWS`` inverted in             proved
              ``sum_address < TILE_ROWS``
tile 23       ``push_valid`` stuck at 1 in the clock-gate    proved
              enable of row-store entry 1
tile 28       ``stage_valid[7]`` stuck at 1                  proved
tile 106      reset of ``norm_pending_q`` lost (control)     proved
selector 1    ``kth_valid_q`` of merge unit 5 stuck at 0     proved
selector 93   ``read_position < active_k_q`` stuck at 1 in   proved
              ``merge_read`` (control)
selector 95   ``issue_start`` stuck at 0 in the load of      proved
              ``near_address_q`` (control)
selector 100  bit 2 of the next value of ``shift_count_q``   caught by ``second_cloud``. Held at 4, 0, 4, 0 while idle,
              inverted at every edge, in ``knn_readout``     the counter reaches 8 one cycle after the beat's eighth
              (control)                                      field, so every beat leaves a cycle late. At N 112, K 32
                                                             and D 64 a block then took 907 cycles against the
                                                             interface's 14 passes of 64 cycles (``mutants/runs/100.log``,
                                                             ``block time 907 cycles exceeds 896`` and ``BENCH FAIL``).
                                                             This is also the new check's failure on a bad input.
selector 102  bit 1 of the next value of ``issue_column_q``  proved
              inverted after a request slot (control)
============  =============================================  =============================================================

The selector's issue and slot logic of commit ``1f627a1`` changed part of the
selector's draw. On the bench of commit ``6b5f6de`` the selector keeps
survivors 1, 93 and 95, the same mutants as before (95's proof is rewritten
below for the new issue rule), and gains survivor 27, a loop in the delay line
of the first-step flag. Numbers 100 and 102 now draw other mutants, which the
bench catches.

============  =============================================  =============================================================
mutant        change                                         answer
============  =============================================  =============================================================
selector 27   bit 1 of the stage index inverted in           not caught from the runs' random start, caught from a start
              ``land_first_q[i-1]`` (stage 1 loads stage 2)  of zeros (below)
============  =============================================  =============================================================

The held-step issue of commit ``2880b48`` renumbers the selector's draw once
more. On the bench and RTL of that commit its survivors are 1, 25, 94 and 96,
which are the mutants numbered 1, 27, 93 and 95 above, with the same changes at
the same lines. Mutant 25 passes every run from the runs' random start and
fails ``ties_extremes``, ``held_blocks`` and ``random_ready`` from a start of
zeros, as 27 did (we ran those three with ``+verilator+rand+reset+0``). The
proofs below are written for the RTL of ``2880b48``.

At N 112 the passes set the block time, but by a small margin, so a read-out
that is one cycle slower per beat (32 cycles a block at K 32) hands the pace to
the selector. As a cross-check we also ran the twelve runs and eight more
configurations on each of these nine mutants, using the tool's mutated
netlists of run 12 with a copy of the bench that logs ``in_ready`` and
``out_*`` at every change. The logs of the eight proved mutants equalled the
design's, and mutant 100 differed only in when result beats left.

The same runs show that the interface's block time does not hold everywhere
above D 32 on the design itself. A block took 635 cycles at N 64, K 32 and
D 64, against 8 passes of 64 cycles (512), and 5,435 cycles at N 1,024, K 32
and D 40, against 5,120. In both the previous block's read-out holds back the
next block's second step, and the block-time check against the passes is made
at N 112 for that reason. ``second_cloud`` holds the two figures above as
limits, and the selector of commit ``2880b48`` meets them exactly.

**Tile, mutant 0.** The mutated compare is ``sum_address < 257``, which
differs from the design's only at ``sum_address`` = 256. ``sum_in_range`` is
used only together with ``sum_slot``, in ``push_valid`` and ``norm_write``, and
with ``sum_slot`` high ``sum_address`` is ``drain_base_q`` plus a column below
COLUMNS = 2, where ``drain_base_q`` is twice the index of a pass whose last
word reached the tile with ``bcast_valid``. The sequencer numbers the passes of
a sweep or block from 0 and ends it at ``config_passes`` - 1. That count is
ceil(ceil(N/4)/2), at most 128 because ingress applies no N above 1,024, and it
stays fixed while passes are generated, because a CONFIG is applied only when
no block is outstanding and passes run only for an outstanding block. So a pass index is at most 127, ``sum_address`` at
most 255, and both compares are true. The range check only matters at
COLUMNS = 3, where pass 85 reaches addresses 256 and 257.

**Tile, mutant 23.** Entry 1 of the row write buffer then loads ``push_addr``
and ``push_data`` at every edge at which ``tail_q`` is 1, not only at a push.
Entry 1 holds a row waiting for the SRAMs from the push with ``tail_q`` = 1
until that row is written. That push moves ``tail_q`` to 2, and it returns to 1
only after two more pushes, which would need three rows in the buffer. There
are never more than two:

* a pass pushes its two rows in consecutive cycles, and passes end at least 8
  cycles apart;
* ``knn_fetch`` sends each tile at most one request in two cycles, also from
  one step to the next, since a step starts only after the merge units have
  sorted the one before, so a waiting row is written in at least every second
  cycle;
* the buffer is therefore empty at the first push of a pass, holds at most two
  rows after the second, and is empty again 4 cycles later.

Every row written into the SRAMs thus has the design's value. While ``head_q``
is 1 and no row is written, entry 1 also drives the SRAMs' data pins, which
changes no stored word.

**Tile, mutant 28.** Stages 8 to 10 shift from stage 7, so all four are held at
1. The seven PEs with r + c from 5 to 8 then accumulate at every edge and hand
their sum over whenever ``stage_last`` reaches them, and the array clock gate is
always enabled.

* The enabled clock changes nothing that a PE uses. Every register that a word
  passes on its way to a PE is clocked in the design too, from the word's
  arrival in the tile input register until its last stage, because
  ``array_enable`` includes ``word_valid`` and every ``stage_valid``.
* Accumulation between passes is dropped, because the first word of a pass
  clears the accumulator and the words of a pass follow in consecutive cycles.
* An extra hand-over needs ``stage_last`` high at a stage that the design holds
  invalid. Idle slots have ``last`` low, because ``generator_dim`` is 0
  whenever the generator is idle and the last dimension is at least 7. Such a
  stage therefore comes only from a reset: the top's reset clears the valid
  flags of slots in flight and leaves their fields, and the tile's reset clears
  ``stage_valid`` under the words in the array. Both follow ``rst_sync``, the
  tile's one edge after the top's, and the tile's reset clears ``done_q``. The
  last such word reaches the tile 13 cycles after the top's reset begins and
  leaves the array 11 cycles later. The first valid last word after a reset
  reaches the tile no earlier than 29 cycles after it, since the top's reset
  lasts 9 cycles, a pass starts READ_LEAD cycles ahead of its first word and
  has at least 8 words. Every extra hand-over therefore comes before the first
  valid one after the reset, and no sum is read in between.

**Tile, mutant 106.** ``norm_pending_q`` then follows ``norm_read`` at every
edge, also in reset. The two differ only at a reset edge at which ``norm_read``
is high, and that can only be the first edge of a reset, because the reset
clears ``done_q`` and ``norm_read`` needs it. The mutant then loads ``norm_q``
once from the norm SRAM's read data. ``norm_q`` is used only in ``push_data``,
and a push at ``done_q[11 + c]`` always follows the norm read of the same
address at ``done_q[9 + c]``, which reloads ``norm_q`` the cycle before the
push. The extra load is therefore overwritten before any push uses it.

**Selector, mutant 1.** Merge unit 5 then drops no candidate whose index is
below N. The accept-or-drop compare only saves merge work. The merge writes the
K smallest keys of the old list and the step's candidates, and the sort buffer
holds all 4 x COLUMNS candidates of a step, so an extra candidate changes the
new list only if it ranks among those K. The design drops a candidate only
when the K-th register is valid and the candidate's distance is not below it.
The register holds the K-th entry of the current list or of the one a merge
older, and lists only improve, so the current list has K valid entries at or
below that distance, and each ranks ahead of the candidate because old entries
leave the sort ahead of a step's candidates at an equal distance. The new list
is the same, and so is the step's length, which does not depend on how many
candidates survive.

**Selector, mutant 27.** Stage 1 of the delay line that carries the first-step
flag with each landing then loads stage 2, which loads stage 1, so stage 0
reaches neither and ``land_first`` repeats what the two stages held at the
start. The mutant runs start every register at a random value (Verilator seed
1), and in them no run fails. A ``land_first`` that is high only lets every
candidate through, which changes no list (mutant 1). From a start of zeros
``land_first`` stays low, a block's first step meets the K-th entry that the
previous block left, and ``ties_extremes``, ``held_blocks`` and
``random_ready`` fail (the command of ``mutants/runs/27.log.cmd`` with
``+verilator+rand+reset+0``). No bench from the runs' own start can tell this
mutant from the design, so it stays a survivor.

**Selector, mutant 93.** ``merge_read`` is then also high at read positions K
and K+1, the last two cycles of every step that is not a block's first. These
reads return entries of the current half into ``list_entry_q`` at counts
8 + K and 9 + K, after the step's merge has ended. The merge uses
``list_entry_q`` only at counts 8 to 7 + K of its own step, and the next step
takes slot keys for its first 8 cycles. Reads that arrive while the selector
is idle only reach filler entries of the sort, which the fill flags mask. The
read-out, the other user of the read port and of ``list_entry_q``, never runs
beside a step that reads:

* a step writes the half that its predecessor did not write;
* the read-out reads a block's final list while its half is flagged unread, and
  no step starts that would write a half holding an unread list;
* while the list of a block's final step F is unread, only step F + 1 can
  start, and that is the next block's first step, which reads nothing (step
  F + 2 can be issued, but it is held until the read-out releases the list);
* the reads of step F itself end at its last count, two cycles before the
  unread flag is set;
* the read-out of an empty block reads nothing.

So the read-out is never held by ``merge_read``, in the design or in the
mutant, and it samples ``list_entry_q`` only in cycles that hold its own reads.

**Selector, mutant 95.** ``near_address_q`` then also loads ``far_address_q``
at an edge at which ``step_issue`` and ``issue_slot`` are both high, and is
otherwise unchanged. ``issue_slot`` needs ``issuing_q``, which ``step_issue``
sets and which falls after the step's last request slot, 2 x COLUMNS + 1
cycles later. ``step_issue`` needs ``step_open``, and so ``gap_q`` at zero,
which the previous issue loaded with 4 x COLUMNS + K - 1 and which counts down
at most one a cycle, since it pauses while a held step waits to start. The
next issue therefore comes 4 x COLUMNS + K cycles or more after the previous
one, when ``issuing_q`` has already fallen, which the assertion
``a_issue_idle`` also states, and the extra load never happens.

**Selector, mutant 102.** After the first request slot of a step the column
register then takes 3 where the design takes 1, and after the third slot 0
where the design keeps 2. Its readers compare it only with 0 and with
COLUMNS = 2 (``far_request``, ``near_decision``, the end of issuing and
``land_final_q``), and 3 gives the same answers as 1. The 0 after the last slot
reaches only ``land_final_q``, which is used together with ``land``, and
``land`` stays low until the next step, whose ``issue_start`` sets the column
to 0 in both. This proof holds for the RTL before commit ``1f627a1``. Since
then ``land_group`` also reads the column register, and number 102 draws
another mutant.

Own checks
----------

* ``make scan-sim`` writes each placed level's netlist, takes cell models from
  the kit's Liberty, walks every chain from ``scan_in[i]`` to ``scan_out[i]``
  and shifts a random pattern through it with ``scan_en`` high, expecting it
  at the output after exactly the chain's length, inverted where the chain
  inverts. ``make scan-sim-fails`` cuts one chain and ties one flop's scan
  enable low in a tile netlist and requires both faults to be reported.
* ``make reset-x`` runs the top in Icarus, four-state, with every register
  starting unknown, and requires 33 control signals (the top's ``in_ready``,
  ``out_valid`` and ``out_last``, every partition's valid outputs and the
  top's valid signals to the partitions) to be known from ``in_ready`` rising
  onwards, through a CONFIG. ``make reset-x-fails`` forces one sequencer
  register unknown and requires the failure. The first run of this check found
  ``out_last`` unknown after reset, since it was loaded only with a beat; it
  is now reset.

Known weaknesses
----------------

* The sign-off command's gate-level runs replace one level by its netlist and
  keep the others as RTL with their assertions, from seeded and all-ones
  starts. In runs 06 and 07 every one of them stopped at cycle 0, because an
  assertion judged registers that the reset had not yet reached. Each module
  with assertions now holds them off, in simulation only, until its reset has
  been asserted on five edges in a row. The reset reaches a partition through
  four flops, so a random start there cannot arm the guard early, which a guard
  armed by a single reset edge did in one draw in four. With it, the gate-level
  check passes at every level on the netlists of runs 06 and 07. A fault that
  shows only before the first reset has been held for five edges is not seen.
* The scan check shifts only. Capture and the functional mode with scan flops
  are left to the sign-off command's gate-level runs, and hold on the chains to
  its timing. At the top, chains 0 to 9 are traced through the partitions'
  ports but shifted only at the partitions' own level.
