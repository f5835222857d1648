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
                        query right after reset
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

Latency bench
-------------

``make latency`` drives a block through the engine and probes the stations by
name. It fails if the broadcast latencies differ between tiles or exceed 6
cycles, if a fetch latency exceeds 8 cycles, or if the accept-or-drop compare
takes other than one cycle.

Mutants
-------

``signoff run signoff/knn_top.toml --only mutants`` passes in CI. A survivor
that no test at the ports can reach is listed here with the reason, and the
list is renewed when the draw changes.

==========================================================  ==========================================
survivor                                                    why no port-level test sees it
==========================================================  ==========================================
clock inverted at the CLK pin of a staging clock gate       the staging register then loads half a
in a tile                                                   cycle early, while the SRAM output that
                                                            it takes is already stable; only timing
                                                            changes, which a zero-delay simulation
                                                            cannot show
constant bit inverted in ``state == PARSE_HOLD`` for        the configuration is then applied one
``config_apply`` in ingress                                 cycle later, from the held header, and
                                                            again until the next header, with the
                                                            same values and while no block is in
                                                            flight
``stage_valid`` stuck at 1 as the accumulate enable of      the PE also accumulates between passes,
one PE                                                      but the next pass's first word restarts
                                                            the sum and the hand-over happens at the
                                                            last word
==========================================================  ==========================================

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
