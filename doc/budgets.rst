Partition budgets
=================

Every port of a tile and of the selector is registered inside the partition.
Inputs go through a port buffer to an input register and outputs come from an
output register through a port buffer, and the feedthroughs pass through
exactly one register. The port buffers are added at placement, since
sign-off wants a buffer at every port that switches. A
path that crosses a partition boundary therefore starts and ends at registers,
and it has three parts: the wire inside the launching level, the wire and any
station at the top, and the wire inside the capturing level.

We give the partition 40% of the period for its own part and the top the other
60%. The top's part is written into the partition's constraints as the input
and output delay of each port, counted from the mean clock arrival at the
partition's registers. Uncertainty and on-chip variation stay in the
partition's own analysis and are not part of the budget.

Derivation
----------

At 938 ps the budget for the top is 0.6 x 938 = 563 ps. This leaves the
partition 938 - 563 - 28 = 347 ps from its pin to the setup check of its input
register, or from its output register to its pin, after the 28 ps of setup
uncertainty. A partition path is one register and a wire of at most about
100 um, which takes well under 150 ps at SS, so the partition side has more
than half its budget to spare.

The top's 563 ps cover the clock-to-output of the launching register inside
the other level (which the other level already counts against its own 40%),
the wire across a channel of at most 12 um or from a station in the south strip
to the partition's south edge, and nothing else, because every long bus is cut
by a station. The longest top wire of this kind is a station under a tile to
that tile's south pins, about 40 um.

Hold is budgeted with a minimum delay of 0 ps on both sides. An input is then
checked as if the outside launched at the clock edge with no delay, and an
output must not change before the edge, which every register output meets.

In the shift mode the same shares apply to the 10 ns clock, which gives 6,000 ps
to the top. The top's own scan ports have 3 ns in that mode.

Budget table
------------

=============  ========================================  ==========  ============  ============
level          port group                                direction   max (func)    max (shift)
=============  ========================================  ==========  ============  ============
tile           ``rst_n``, ``scan_in``                    in          563 ps        6,000 ps
tile           ``scan_en``                               in          case 0        6,000 ps
tile           ``scan_out``                              out         563 ps        6,000 ps
tile           load bus (``load_*``)                     in          563 ps        6,000 ps
tile           broadcast (``bcast_*``)                   in          563 ps        6,000 ps
tile           own fetch (``req_*``)                     in          563 ps        6,000 ps
tile           own fetch (``row_*``)                     out         563 ps        6,000 ps
tile           feedthroughs (``ft_req_in_*``,            in          563 ps        6,000 ps
               ``ft_row_in_*``)
tile           feedthroughs (``ft_req_out_*``,           out         563 ps        6,000 ps
               ``ft_row_out_*``)
selector       ``rst_n``, ``scan_in``                    in          563 ps        6,000 ps
selector       ``scan_en``                               in          case 0        6,000 ps
selector       ``scan_out``                              out         563 ps        6,000 ps
selector       sequencer (``seq_block_*``,               in          563 ps        6,000 ps
               ``seq_ready``)
selector       sequencer (``seq_drained``,               out         563 ps        6,000 ps
               ``seq_block_done``)
selector       row fetch (``req<t>_*``)                  out         563 ps        6,000 ps
selector       row fetch (``row<t>_*``)                  in          563 ps        6,000 ps
selector       egress (``eg_ready``)                     in          563 ps        6,000 ps
selector       egress (``eg_valid``, ``eg_data``,        out         563 ps        6,000 ps
               ``eg_last``)
=============  ========================================  ==========  ============  ============

Every minimum delay is 0 ps. Every input, the clock included, is driven by
``BUFx4_ASAP7_75t_R`` and outputs carry 5 fF, as at the top's ports. The timing views of a partition are
written without the driving cell, because it would otherwise be counted into
every arc of the view.

The top's own ports have 375 ps of input and output delay in func and 3 ns in
shift, from the mean clock arrival, with the same driver and load.

What is not yet checked
-----------------------

The budgets are held only in each level's own analysis, and the top's wires
are judged against the partitions' routed views. Flat timing across the levels
(``make flat-timing``) checks the sum: in run 07 it missed setup by 14.8 ps at
SS, on ``scan_in[8]`` into the selector's first scan flop, whose budget and wire
both span half the die. The SRAM views are typical only, so every path through
an SRAM is an estimate.
