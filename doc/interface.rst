Interface
=========

The engine takes a point cloud, configuration and query blocks on one 256-bit
valid/ready stream and returns, for each query block, the indices of the K
nearest points of each of its eight queries on one 128-bit valid/ready stream.
Everything in this document is seen at the ports of ``knn_top``. The internal
interfaces between the top and its partitions are in the specification.

Ports
-----

All ports are synchronous to ``clk`` and sit on the south edge.

=================  =====  =====  ==============================================
port               dir    bits   meaning
=================  =====  =====  ==============================================
``clk``            in     1      clock, 938 ps in mode ``func``, 10 ns in ``shift``
``rst_n``          in     1      synchronous reset, active low
``in_valid``       in     1      ingress beat valid
``in_ready``       out    1      ingress beat accepted when high with ``in_valid``
``in_data``        in     256    ingress beat
``in_last``        in     1      last beat of a packet
``out_valid``      out    1      egress beat valid
``out_ready``      in     1      egress beat taken when high with ``out_valid``
``out_data``       out    128    egress beat
``out_last``       out    1      last beat of a result packet
``scan_en``        in     1      scan shift enable, held at 0 in mode ``func``
``scan_in``        in     12     scan chain inputs
``scan_out``       out    12     scan chain outputs
=================  =====  =====  ==============================================

A beat is transferred at a rising edge of ``clk`` at which both valid and ready
are high. ``in_ready``, ``out_valid``, ``out_data`` and ``out_last`` come
straight from registers. Once ``out_valid`` is high it stays high, with the same
``out_data`` and ``out_last``, until the beat is taken. The engine never requires ``in_valid`` to stay
high, and it may lower ``in_ready`` at any time.

Packets
-------

Every packet starts with a header beat and ends with the beat that has
``in_last`` high. The header's type field is ``in_data[3:0]``.

=====  ===========  ============================================================
type   packet       length
=====  ===========  ============================================================
1      CONFIG       the header alone
2      LOAD         the header and 2 x COUNT point beats
3      QUERY        the header and 16 query beats
other  (unknown)    any; dropped whole
=====  ===========  ============================================================

Bits of a header that the table below does not name are ignored.

CONFIG header:

===============  ============  ==================================
field            bits          legal values
===============  ============  ==================================
N (points)       [26:16]       1 to 1,024
K                [37:32]       1 to min(N, 32)
D (dimensions)   [46:40]       1 to 64
===============  ============  ==================================

LOAD header:

===============  ============  ==================================
field            bits          legal values
===============  ============  ==================================
FIRST            [26:16]       0 to 1,023
COUNT            [42:32]       1 to 1,024 - FIRST
===============  ============  ==================================

Point beats follow the LOAD header, two for each point, in order of point
index from FIRST. The first beat of point i carries its dimensions 0 to 31 and
the second its dimensions 32 to 63, dimension m of the beat in
``in_data[8m+7:8m]``. Each feature is a signed INT8.

Query beats follow the QUERY header. Beat b carries dimensions 4b to 4b+3 of all
eight queries: dimension 4b+j of query q is in ``in_data[64j+8q+7:64j+8q]``.
Queries are sent dimension-major so that each 64-bit group is one word of the
query bank.

Results
-------

Each accepted QUERY packet gives one result packet, in the order in which the
QUERY packets were accepted. With K in force for the block, a result packet has
8 x ceil(K/8) beats: ceil(K/8) beats for query 0, then for query 1, and so on.
Beat r of query q holds list entries 8r to 8r+7, entry 8r+f in
``out_data[16f+15:16f]``:

==========  ======================================================
bits        meaning
==========  ======================================================
[15]        entry valid
[14:10]     zero
[9:0]       point index
==========  ======================================================

``out_last`` is high on the final beat of the packet. Entries past K are
invalid, and an invalid entry is all zeros.

Query q's list holds the K points with the smallest distance

    dist(q, c) = sum over m < D of (c[m] x c[m]) - 2 x sum over m < D of (q[m] x c[m])

over the point indices 0 to N-1, nearest first. Distances are exact integers.
Equal distances are ordered by point index, the lower index first. The query's
own squared norm is left out because it adds the same amount to every
candidate and never changes the order. This is the squared Euclidean distance
of the reference document (Exploration of Energy-Efficient Architecture for
Graph-Based Point-Cloud Deep Learning, Section II.A) less that constant.

Only dimensions below D take part. Features of dimension D and above, in the
query or in a point, are ignored whatever was loaded.

Configuration and errors
------------------------

==========================  =====================================================
event                       result
==========================  =====================================================
reset                       N = 1,024, K = 32, D = 64; no point has been loaded
CONFIG with legal fields    N, K and D take the new values
CONFIG with any field       dropped whole; the configuration is unchanged
out of range
CONFIG longer than one      dropped whole
beat
LOAD with legal fields      points FIRST to FIRST+COUNT-1 are stored
LOAD with a field out of    dropped whole; no point is written
range
LOAD that ends early        every complete point is stored; a final incomplete
                            point has its dimensions 0 to 31 stored and keeps
                            its older dimensions 32 to 63 (unknown if no LOAD
                            has written them since reset)
LOAD with extra beats       the beats past 2 x COUNT are dropped
QUERY of exactly 17 beats   accepted, one result packet
QUERY of any other length   dropped whole, no result
unknown type                dropped whole
QUERY before any LOAD       accepted; every entry of every list is invalid
since reset
==========================  =====================================================

A LOAD counts as a load for the last row as soon as its header is legal, even if
it ends early. A point index below N that no LOAD has written since reset holds
unknown features, and its distance is then unknown. The host loads every point
below N before it sends queries.

Ordering
--------

Packets take effect in stream order. Each query block is answered with the
configuration and the points set by every packet ahead of it in the stream, and
by none behind it. This holds where requests meet on one resource:

* **Configuration against blocks in flight.** A CONFIG or LOAD that follows
  query blocks, legal or not, waits until the last result beat of every earlier
  block has been taken on ``out_*``. Up to four beats behind its header can be
  accepted before ``in_ready`` falls, and they take effect after it. So a block
  never sees N, K or D change, and a load never overwrites points that a block
  still reads.
* **Load writes against pass reads.** The same rule keeps them apart. The
  distance passes of a block start only after every earlier LOAD has been
  written.
* **Both query bank halves.** Ingress writes the next block into the free half
  while the other half is read. A QUERY packet waits while both halves hold
  blocks that have not finished their passes. Its header and up to three more
  beats can be accepted first.
* **Norms after a change.** Each point's squared norm over D dimensions is
  computed once after any legal LOAD or CONFIG, before the next block's passes,
  so a change of D or N after a load gives the distances above.
* **Row writes against fetch reads**, **both list halves** and **egress
  read-out against the next merge** are internal to the engine. Their order
  never shows at the ports: every result is the list defined above, whatever
  the back-pressure on ``out_ready``.

Throughput
----------

With N points, D dimensions and COLUMNS = 2 array columns per tile, a block
takes ceil(ceil(N/4)/2) passes of max(8 x ceil(D/8), 8 + K) cycles, so 8,192
cycles at N = 1,024, K = 32 and D = 64, with blocks back to back while
``out_ready`` stays high and the next QUERY packet has arrived before the
previous block ends. Where 8 + K is the larger term, at small D, the selector
rather than the passes sets the block time.

A block that finds the engine idle sends its first result beat at most
ceil(ceil(N/4)/2) x max(8 x ceil(D/8), 8 + K) + K + 92 cycles after its last
QUERY beat, 8,316 cycles at N = 1,024, K = 32 and D = 64 (bench probes at
twelve configurations on the RTL of commit 1f627a1). After a LOAD or CONFIG the
first block also waits for one sweep of ceil(ceil(N/4)/2) passes of
8 x ceil(D/8) cycles, which computes the norms.

Sustained, point loads run at one beat every second cycle and query blocks at
one beat every fourth cycle. The first four beats of a packet can be taken at
full rate.

Reset
-----

``rst_n`` is sampled at each rising edge. Reset clears the whole engine: every
packet in progress, every queued block and every result not yet taken is lost,
and the configuration returns to its reset values. A reset that is low at a
single edge has the same effect as a longer one.

* ``in_ready`` and ``out_valid`` are low after the first edge at which
  ``rst_n`` is sampled low. An ingress beat transferred at that edge is lost
  with the rest, and an egress beat taken at that edge has been delivered.
* They stay low until ``in_ready`` rises, which happens within 16 edges after
  the first edge at which ``rst_n`` is sampled high again. The first beat
  offered from then on is accepted as in normal operation.
* No beat is accepted while the logic behind ``in_*`` is in reset, and no beat
  is offered on ``out_*`` before ``in_ready`` has risen.

Scan
----

With ``scan_en`` high, the twelve chains shift from ``scan_in[i]`` to
``scan_out[i]`` at each rising edge. Chain lengths are given in the
integration notes. Functional behaviour assumes ``scan_en`` low, and
``scan_out`` has no defined value in mode ``func``.
