Specification
=============

The engine finds, for each of eight queries at a time, the K nearest of up to
1,024 INT8 points of up to 64 dimensions. It is one of eight such engines in a
point-cloud inference accelerator, which rebuilds its neighbour graph at every
edge-convolution layer (Exploration of Energy-Efficient Architecture for
Graph-Based Point-Cloud Deep Learning, Section II.A). Four distance tiles each
hold a quarter of the points and compute the distance from every query to every
point they hold. One selector keeps a sorted list per query and sends the
indices out. The top level parses the fabric stream, holds the queries, paces
the tiles and carries the long buses. The block is built in ASAP7 at 1,066 MHz
(938 ps) as a top with two kinds of hardened partition.

What is seen at the top's ports is defined in the interface document. This
document gives the structure, the internal interfaces and the physical plan.

Levels
------

=============  ===============  ==========  ==============  ===========================================
level          module           instances   planned cells   macros
=============  ===============  ==========  ==============  ===========================================
top            ``knn_top``      1           12,000          1 x ``fakeregfile_128x64`` (query bank)
partition      ``knn_tile``     4           19,000 each     4 x ``fakeram_256x128``,
                                                            1 x ``fakeram7_256x32``,
                                                            3 x ``fakeram_256x64``
partition      ``knn_selector`` 1           21,000          8 x ``fakeregfile_64x64``
=============  ===============  ==========  ==============  ===========================================

This gives about 109,000 cells and 41 macros. The tiles are ``u_tile0`` to
``u_tile3`` and the selector is ``u_selector``. The sizing parameter is
``COLUMNS`` in ``knn_pkg``, the array columns per tile. It may be 1 to 3, and a
block at full size takes ceil(256 / COLUMNS) passes of 64 cycles (8,192 cycles
at COLUMNS = 2). It is 2.

Every SRAM sits behind a wrapper (``knn_sram_256x128``, ``knn_sram_256x64``,
``knn_sram_256x32``, ``knn_sram_128x64_2p``, ``knn_sram_64x64_2p``) and every
clock gate behind ``knn_clock_gate`` (``ICGx1_ASAP7_75t_R``, test enable tied to
``scan_en``). The kit's register-file models have ports that do not match their
Liberty views, so the project has its own behavioural models in ``models/``.
The kit's SRAM views are typical only. Every timing figure that rests on them
is an estimate, and they carry a 10% derate.

Clocking, reset and modes
-------------------------

There is one clock, ``clk``, from the south edge. There is no other clock and no
crossing.

=======  =========  =================  =========================================
mode     period     ``scan_en``        use
=======  =========  =================  =========================================
func     938 ps     0 (case analysis)  normal operation
shift    10 ns      1                  scan shift, ``scan_en`` timed as an input
=======  =========  =================  =========================================

Setup is checked at SS, 0.63 V, 100 C and hold at SS and FF, with 28 ps of setup
and 8 ps of hold uncertainty and 5% on-chip variation on cells and nets.

``rst_n`` is active low and synchronous. The top registers it twice
(``rst_sync``). Its own logic stays in reset while ``rst_sync`` is high and for 8
cycles after, so that a one-cycle pulse also clears every partition before the
top runs again and no partition output from before the reset reaches running top
logic. The top sends a registered copy of ``rst_sync`` to each partition as
``rst_n``, and each partition registers it once more before its own reset tree.
A partition therefore enters and leaves reset 2 cycles after ``rst_sync``, and
its outputs are idle 4 cycles after ``rst_sync`` falls, well inside the top's
8-cycle stretch. ``in_ready`` and ``out_valid`` are also cleared directly from
the ``rst_n`` pin, so that no beat is exchanged once reset has been sampled.

Only control registers are reset, none asynchronously, because no ASAP7 scan
flop has an asynchronous reset. Datapath registers, SRAM contents and the query
bank are not reset and are never read before they are written.

Scan uses 12 chains: two in each tile, two in the selector and two in the top's
own logic. Each partition has ``scan_en``, ``scan_in[1:0]`` and
``scan_out[1:0]``. In the RTL a partition's ``scan_out`` is tied low, and the
flow swaps its flops for scan flops and stitches its chains by location.

Data flow
---------

Point i goes to tile i mod 4 at address i div 4, so each tile holds ceil(N/4)
candidates. A candidate's 512 bits sit at one address across the four 256x128
SRAMs of its tile: SRAM k holds dimensions 16k to 16k+15, dimension m of the
word in bits [8(m mod 16)+7 : 8(m mod 16)]. Dimensions are padded with zeros to
a multiple of 8, and a pass lasts P = 8 x ceil(D/8) cycles.

A **pass** broadcasts P query words, one dimension of all eight queries a
cycle, to every tile. Pass p covers tile addresses COLUMNS x p to
COLUMNS x p + COLUMNS - 1: array column c works on address
COLUMNS x p + c. A block has ceil(ceil(N/4)/COLUMNS) passes. A pass with the
**norm** flag computes each candidate's squared norm instead of its dot
products. The passes of one kind that together cover every address are a
**sweep**. A **segment** is the part of a pass that uses one SRAM word of its
candidates: words 16k to min(16k+15, P-1) form segment k.

Block schedule:

#. Ingress writes a QUERY packet into the free half of the query bank and tells
   the sequencer.
#. If any legal LOAD or CONFIG has been accepted since the last norm sweep, the
   sequencer first runs a norm sweep for the current N and D. Dimensions D and
   above are taken as zero by the tiles, whatever the SRAMs hold.
#. The sequencer sends the block descriptor to the selector and runs the
   block's passes back to back. Each pass's rows of distances are written into
   the tiles' distance SRAMs.
#. The selector fetches each pass's rows as they become ready, one step per
   pass, and merges them into its lists.
#. After the last step, the selector reads the lists out through the top's
   egress.

A block that arrives before any LOAD since reset has no passes. The sequencer
sends its descriptor with the empty flag and the selector sends a result of
invalid entries.

Top units
---------

``knn_top`` holds ``knn_reset``, ``knn_ingress``, ``knn_query_bank``,
``knn_sequencer``, ``knn_egress``, the stations of the load and broadcast buses
and the tie-offs of the unused feedthroughs.

Ingress (``knn_ingress``)
~~~~~~~~~~~~~~~~~~~~~~~~~

Ingress registers every ``in_*`` beat into a four-beat input buffer, parses
packets from it and holds N, K, D and the loaded flag. ``in_ready`` comes from a
register that is cleared by reset and by the ``rst_n`` pin, and it falls only
when the buffer is full. Ingress applies the packet rules of the interface
document.

* The parser takes a CONFIG or LOAD header and then nothing more until the
  count of blocks outstanding (accepted QUERY packets whose last result beat
  has not been taken on ``out_*``) is zero. The buffer keeps accepting the
  beats behind the header until it is full.
* A legal CONFIG or LOAD header sets the stale flag that asks the sequencer for
  a norm sweep.
* A LOAD data beat becomes two load-bus words over two cycles. Each point's four
  words go to tile i mod 4, address i div 4, words 0 to 3 in order. Points
  are stored whole, so that a later CONFIG that raises D finds the loaded
  features, and the tiles mask dimensions D and above in every pass.
* The parser takes a QUERY header only while a bank half is free. Until then
  the header and up to three more beats wait in the buffer. Each data beat becomes
  four bank words over four cycles, with dimensions D and above written as
  zero. The half is handed to the sequencer when the 16th data beat carries
  ``in_last``, and otherwise stays free.
* The sequencer sees a busy flag while any load word is still on its way to the
  tiles.

Query bank (``knn_query_bank``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One ``knn_sram_128x64_2p`` holds two blocks. Address {h, d} is dimension d of
the eight queries of half h, query q in bits [8q+7:8q]. The read data pins are
followed by the bank output register, which starts the broadcast.

Sequencer (``knn_sequencer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer owns the sweep, block and pass schedule and produces, every
cycle, one broadcast slot: a query word read from the bank (or none) and its
control fields, plus at most one candidate read command. Control fields are
delayed inside the sequencer so that they leave the bank output register in the
same cycle as their word.

* Passes follow one another with no idle cycle while the next pass may start,
  also from the last pass of one block to the first of the next.
* The read commands of segment k of pass p go out with the slots READ_LEAD - c
  cycles ahead of that segment's first word, for column c = 0 to COLUMNS-1:
  read word k at address COLUMNS x p + c into column c. Addresses past 255
  are not read. When a pass starts from idle, the sequencer sends its read
  commands in a preamble of READ_LEAD cycles with no word.
* A block pass may start only when the rows that it will overwrite have been
  drained: the block passes issued minus the ``seq_drained`` pulses received
  must be below the block's pass count. This count is exact because every
  block in flight has the same N, since a CONFIG or LOAD waits for all of them.
  The decision is taken READ_LEAD cycles ahead.
* ``seq_ready`` pulses once for each block pass, READY_DELAY cycles after the
  last word of that pass left the bank.
* A block descriptor goes to the selector ahead of the block's first
  ``seq_ready``, and only while fewer than two blocks are outstanding at the
  selector (sent and not yet answered by ``seq_block_done``).
* A bank half is freed once the last word of the block's last pass has been
  read, or at once for an empty block.
* A norm sweep waits until the load bus is idle. It runs only for a block
  that is waiting in the bank, and its slots carry that block's words with
  ``bcast_valid`` set, which the tiles ignore in a norm pass.

Egress (``knn_egress``)
~~~~~~~~~~~~~~~~~~~~~~~

A skid buffer of four entries drives ``out_*`` from registers. ``eg_ready`` is a
registered output. The selector launches a beat only in a cycle in which its own
registered copy of ``eg_ready`` is high, so up to four beats can be in flight
between a change of ``eg_ready`` and its effect. The egress raises ``eg_ready``
only while its free entries, less the beats that it may still receive, leave
room for every beat that the selector may launch on that ``eg_ready``. The same
rule holds for every valid/ready pair across a registered boundary.

Stations
~~~~~~~~

Each tile has two stations of ``knn_station`` in the top, placed under its
south edge: ``u_load_station<t>`` on its load bus and ``u_bcast_station<t>`` on
its broadcast bus. The feedthrough inputs of ``u_tile0`` and ``u_tile3``
(``ft_req_in_*`` and ``ft_row_in_*``) are tied low at the top and their outputs
are left open.

Tile (``knn_tile``)
-------------------

==============================  ====  ====  ===========================================
port                            dir   bits  meaning
==============================  ====  ====  ===========================================
``clk``                         in    1     clock
``rst_n``                       in    1     registered reset from the top, active low
``scan_en``                     in    1     scan enable
``scan_in`` / ``scan_out``      in/out 2    scan chains
``load_valid``                  in    1     load word valid
``load_addr``                   in    8     candidate address
``load_word``                   in    2     which 256x128 SRAM (dimensions 16 x word onwards)
``load_data``                   in    128   the word
``bcast_valid``                 in    1     ``bcast_data`` holds a query word
``bcast_data``                  in    64    dimension ``bcast_ctrl_dim`` of the eight queries
``bcast_ctrl_first``            in    1     first word of a pass
``bcast_ctrl_last``             in    1     last word of a pass
``bcast_ctrl_norm``             in    1     the pass computes norms
``bcast_ctrl_pad``              in    1     dimension is D or above: candidate bytes are zero
``bcast_ctrl_dim``              in    4     dimension index of the word, modulo 16 (its byte in a candidate word)
``bcast_ctrl_pass``             in    8     pass index
``bcast_ctrl_read``             in    1     candidate read command valid (with or without a word)
``bcast_ctrl_read_addr``        in    8     candidate address to read
``bcast_ctrl_read_word``        in    2     which 256x128 SRAM to read
``bcast_ctrl_read_column``      in    2     array column that takes the word
``req_valid`` / ``req_addr``    in    1/8   row request of the selector
``row_valid`` / ``row_data``    out   1/192 requested row, distance q in bits [24q+23:24q]
``ft_req_in_valid`` / ``_addr`` in    1/8   feedthrough request, inner edge
``ft_req_out_valid`` / ``_addr`` out  1/8   feedthrough request, outer edge
``ft_row_in_valid`` / ``_data`` in    1/192 feedthrough row, outer edge
``ft_row_out_valid`` / ``_data`` out  1/192 feedthrough row, inner edge
==============================  ====  ====  ===========================================

Every input is registered in the tile and every output comes from a register,
except the feedthroughs, which pass through exactly one register each. All
broadcast fields, read commands included, pass through the same number of
registers, so their relative timing at the tile is the sequencer's.

Candidate words
~~~~~~~~~~~~~~~

A read command in the tile's input register in cycle n reads its SRAM at the end
of cycle n, and the word is in the column's staging register from cycle n+2.
With the sequencer's timing, staging holds segment k's word for every column
from 4 cycles before the segment's first word is in the input register until one
cycle after. Each column copies staging into its current-word register while
a segment's first word is in the input register, since a segment uses its word
for up to 16 cycles. The array takes byte (dim mod 16) of the column's current
word, forced to zero when ``bcast_ctrl_pad`` is set. Load writes and candidate reads
never meet: loads are held until every block has left and a sweep waits for the
load bus.

Array (``knn_array``, ``knn_pe``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The array has 8 rows, one per query, and COLUMNS columns, one per candidate.
Query bytes enter the rows at the west and move one column a cycle, candidate
bytes enter the columns at the north and move one row a cycle, and the inputs
are skewed so that each PE sees the same dimension of both. Each PE multiplies
two INT8 values and accumulates a 22-bit signed sum, cleared by ``first``. The
word in the tile's input register in cycle 3 after its bank read is in the
first array row's input register in cycle 4.

In a norm pass, row r takes column r's candidate bytes in place of query r, so
the diagonal PE (c, c) accumulates the squared norm of candidate c. Other rows
take zero.

Each PE hands its sum over when ``last`` reaches it, so a pass drains while the
next one runs. P can be as short as 8 cycles.

Distance unit
~~~~~~~~~~~~~

For a block pass the unit reads the candidate's norm from the 256x32 and forms
eight 24-bit signed distances, norm - 2 x dot, for each column whose address is
below 256. The row goes to the write buffer. For a norm pass it writes the
diagonal sums to the 256x32 at their addresses. Every row of a block pass is in
the distance SRAMs by READY_DELAY cycles after the pass's last word left the
bank.

Fetch port
~~~~~~~~~~

The three 256x64 SRAMs hold row a at address a, bits [64j+63:64j] of the row in
SRAM j. A request in the tile's input register reads all three at once and the
row leaves from the output register two cycles later. Reads have priority over
row writes. A write waits in a buffer of three rows. The selector sends a tile
at most one request every second cycle, so every other cycle is free for a
write. A pass pushes its COLUMNS rows in consecutive cycles, so a row can wait
two cycles at COLUMNS = 2 and the buffer never holds more than two rows.
Assertions in the tile check for overflow and for requests in consecutive
cycles.

Feedthroughs
~~~~~~~~~~~~

``ft_req_*`` passes from the inner edge to the outer edge and ``ft_row_*`` from
the outer edge to the inner edge, each through one ``knn_station``
(``u_ft_req_station`` and ``u_ft_row_station``) near the middle of the tile.
Every tile has them. Only ``u_tile1`` and ``u_tile2`` use them, for ``u_tile0``
and ``u_tile3``.

Selector (``knn_selector``)
---------------------------

=====================================  ====  ====  ==========================================
port                                   dir   bits  meaning
=====================================  ====  ====  ==========================================
``clk``, ``rst_n``, ``scan_en``        in    1     as for the tile
``scan_in`` / ``scan_out``             in/out 2    scan chains
``seq_block_valid``                    in    1     block descriptor valid (one cycle)
``seq_block_count``                    in    11    N of the block
``seq_block_k``                        in    6     K of the block
``seq_block_empty``                    in    1     no point loaded: all entries invalid
``seq_ready``                          in    1     one cycle per block pass whose rows are readable
``seq_drained``                        out   1     one cycle per pass whose rows have been read in every tile
``seq_block_done``                     out   1     one cycle per block whose last result beat has left on ``eg_*``
``req<t>_valid`` / ``req<t>_addr``     out   1/8   row request to tile t
``row<t>_valid`` / ``row<t>_data``     in    1/192 row from tile t
``eg_valid`` / ``eg_data`` / ``eg_last`` out 1/128/1 result beat, formatted as ``out_*``
``eg_ready``                           in    1     room for a beat in the top's egress
=====================================  ====  ====  ==========================================

Fetch engine (``knn_fetch``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine runs one step per pass, in order. A step fetches addresses
COLUMNS x p + c for every column from every tile. Each tile gets at most one
request every second cycle. Requests to ``u_tile0`` and ``u_tile3`` go two
cycles ahead of those to ``u_tile1`` and ``u_tile2`` for the same address, so
that the four rows of one address land in the selector's input registers in
the same cycle. An address that holds no point below N is not requested and
counts as landed with no candidate. ``seq_drained`` pulses when a step's last
rows have landed. The rows of a step's column c land 8 + 2c cycles after the
step is issued, and the merge units start it 9 cycles after the issue. Steps are
issued so that each starts no sooner than 4 x COLUMNS + K cycles after the
previous one, with that step's K, so the next step's fetch overlaps the current
step's sort and merge. A step whose list half holds an unread final list, or is
about to receive one, is still issued and its rows land, but it is held: it
starts in the cycle after the read-out releases that half, or 9 cycles after its
issue if that is later, and no further step is issued until it has started. Its
fetch therefore overlaps the read-out. The last step of a block is found from N
(``seq_block_count``); the selector takes no pass count, which would not hold
256 passes at COLUMNS = 1.

Merge units (``knn_merge``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

There is one unit per query. Each step gives a unit 4 x COLUMNS candidates,
candidate (t, c) having index 4 x (COLUMNS x p + c) + t. In the cycle after the
rows land, every candidate is compared with the unit's current K-th entry, held
in a register, and the result is registered: a candidate survives if its index
is below N and either the list holds fewer than K entries or its distance is
below the K-th's. Indices grow from step to step, so an equal distance never
displaces an entry. The K-th register may be one merge old, which only lets
more candidates through to the merge.

The survivor flags and distances of a step sit in COLUMNS slot groups of four,
one group per column, and a head register hands them to the sort one a cycle in
index order. A group takes the next step's rows once its own candidates have
passed the head register, so one set of slots serves overlapping steps.

The sort is an insertion buffer of 4 x COLUMNS keys that takes one key and
gives out its smallest key each cycle. A step first shifts its candidates in,
4 x COLUMNS cycles, and then streams the old list through it, K cycles, writing
the smallest key each cycle to the other list half. Equal keys leave in arrival
order, and old entries arrive before the step's candidates, which have higher
indices, so ties go to the lower index without an index compare. All eight
units run this schedule in lockstep.

Each unit's ``knn_sram_64x64_2p`` holds two lists of 32 entries, half h at
addresses 32h to 32h+31. An entry is {distance[23:0], index[9:0]} in the low 34
bits. A merge reads the current list from one half and writes the new list to
the other. A step merges at most once. With the next fetch overlapped, a step
completes every 4 x COLUMNS + K cycles, 40 at COLUMNS = 2 and K = 32, against a
pass of 64 cycles at D = 64. Blocks back to back therefore take
max(8 x ceil(D/8), 4 x COLUMNS + K) cycles a pass, and the selector sets the
pace where its step is the longer, as at D of 32 and below with K = 32.

At a block's end each unit's final list stays in its half until it has been
read out. Each half carries a flag for an unread final list, and every merge,
the first of a block included, waits until its destination half has no unread
final list. A block's first merge starts from an empty list and reads nothing.

Result read-out
~~~~~~~~~~~~~~~

After a block's last step the selector reads the lists out in query order,
K entries per query, and packs them as the interface document defines, eight
entries a beat. It launches a beat only when its registered ``eg_ready`` is
high. ``seq_block_done`` pulses with the block's last beat.

Latencies
---------

Cycle n of a register means that the register holds the value during cycle n.

Broadcast, the same in every tile:

======  ==================================================  ===========
cycle   register                                            where
======  ==================================================  ===========
0       query bank read data valid                          top
1       bank output register                                top
2       ``u_bcast_station<t>``                              top, under tile t
3       tile input register                                 tile
4       first array row                                     tile
======  ==================================================  ===========

The limit is 6 cycles, equal in all four tiles.

Row fetch, from the selector's request register to the row in its input
register:

======  ========================================  ========================================
cycle   near tile (``u_tile1``, ``u_tile2``)      far tile (``u_tile0``, ``u_tile3``)
======  ========================================  ========================================
0       selector request register                 selector request register
1       tile input register                       near tile's ``u_ft_req_station``
2       SRAM read data                            tile input register
3       tile output register                      SRAM read data
4       selector input register                   tile output register
5                                                 near tile's ``u_ft_row_station``
6                                                 selector input register
======  ========================================  ========================================

The limit is 8 cycles. The selector's accept-or-drop compare takes one cycle,
from the rows in the input registers to the registered survivor flags.

Floorplan
---------

The top is a rectangle of 510.35 x 238.14 um whose long south edge abuts the
fabric router. Every pin sits on that edge, in the router's order: scan at both
ends, ingress on the west half, clock and reset at the centre and egress east
of the centre under the selector. A strip 37.8 um deep along the south edge
holds the top's logic and its query bank, which stands upright (33.6 um) with
its pins facing the logic. North of the strip the partitions stand in one row
with channels of 9.72 um::

    u_tile0 (R0) | u_tile1 (R0) | u_selector | u_tile2 (MY) | u_tile3 (MY)

=============  ====================  ====================  =============================================
level          die                   core                  derivation
=============  ====================  ====================  =============================================
tile           99.79 x 196.02 um     98.71 x 194.94 um     2,310 um2 of cells and 8,076 um2 of SRAM at
                                                           54% of the core, at the common row height
selector       60.43 x 196.02 um     59.35 x 194.94 um     4,141 um2 of cells and 1,873 um2 of register
                                                           files at 52%, at the same height
top            510.35 x 238.14 um    509.27 x 237.06 um    4 tiles, the selector, 4 channels and end
                                                           margins in width; the strip, a partition and
                                                           the north margin in height
=============  ====================  ====================  =============================================

The plan started from 98 x 196 um for a tile, 45 x 196 um for the selector and
476 x 238 um for the top. The selector's cells came out at 4,141 um2 against an
estimate of about 2,600 um2, which made it and the top wider. The floorplan
document derives each figure. The outlines are fixed since RTL freeze, and
utilization is what the frozen cells give on them.

Utilization counts standard cells and macros over the core at the floorplan,
before scan, taps and repair.

* Inside a tile the two columns of 256x128 SRAMs face the array from both
  sides, pins inward. The distance and norm SRAMs sit towards the inner edge,
  near the fetch port.
* In the selector the register files line the north part, and the fetch and
  egress logic sit south, near the row-bus entries and the egress pins.
* The row and request buses of the far tiles cross the near tiles on M6, over
  the SRAMs, through the feedthrough stations near the middle.
* Partitions route to M6 and the top to M7. The partitions' grid uses M1 rails
  and M5 and M6 straps, with straps over each SRAM to reach its M4 pins. The top
  adds M8 and M9, dropped onto the partitions' M6.
* The chip's micro-bumps are modelled as VDD and VSS sources on the M9 straps,
  each rail on a 50 um grid under a 16 um pad. Static drop is shared out as
  2.25% at the top and 0.75% in each partition, since drops at the two levels
  add.
