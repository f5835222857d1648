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
``second_cloud``        a cloud of N 9, then a cloud of N 1,024 over it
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
``ties_extremes``       duplicate points and features of -128 and 127
``config_after_load``   D lowered and raised, and N raised, after a load
``held_blocks``         N, K and D of 8, three blocks behind a low ``out_ready``
``split_load``          a cloud in two LOAD packets, then a CONFIG and queries
======================  ==============================================================

All twelve runs take about 3.5 s together after a Verilator build of about two
minutes (``make bench``).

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
=====================================  ==============  ==============  =========================

In both runs the tool set aside and redrew mutant 18 (a candidate SRAM's enable
stuck at 1) and mutant 104 (``stage_valid[3]`` stuck at 1 as the accumulate
enable of PE (1, 0) in tile 1). The CI step on commit ``e96bf80``
(``--only lock,design,bench,coverage,mutants``) gives the same figures.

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
104, ``stage_valid`` stuck at 1 as a PE's       set aside by the tool. The accumulator-hold check sees
accumulate enable                               it in the own benches (``make internal-checks-fails``).
==============================================  ===========================================================

The partitions' own runs draw their own mutants. In run 12's sign-off runs
the tile caught 27 of 30 and 19 of 20 in control logic, and the selector 29 of
30 and 16 of 20, both above the bars, and these survived:

=========  ==================================================================================
level      surviving mutants (the tool's numbers and its descriptions in short)
=========  ==================================================================================
tile       0, a constant bit inverted in ``sum_address < TILE_ROWS`` (``knn_distance``);
           23, ``push_valid`` stuck at 1 in a row-store entry's clock-gate enable;
           28, ``stage_valid[7]`` of the array stuck at 1;
           106 (control), ``rst_n_q`` stuck at 1 in the reset of ``norm_pending_q``
selector   1, ``kth_valid_q`` loaded with 0 in one merge unit;
           93 (control), ``read_position < active_k_q`` stuck at 1 for ``merge_read``;
           95 (control), ``issue_start`` stuck at 0 for ``near_address_q`` (``knn_fetch``);
           100 (control), bit 2 of ``shift_count_q``'s cleared value inverted (``knn_readout``);
           102 (control), bit 1 of ``issuing_q``'s cleared value inverted for ``issue_column_q``
=========  ==================================================================================

None of these has a better test or a written proof yet. They are listed as
``partition_mutants`` in ``signoff/pending``.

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
