Run 06: first full pass of every level
======================================

Every level was taken from the frozen RTL (commit ``2652486``) through
synthesis, placement, clock tree, global and detailed route, fill and GDS with
``make gds-tile gds-selector`` and then ``make gds-top``, at 8 threads, and the
sign-off command ran in full on each. The flow scripts are those of the commits
named in each section. Figures are the sign-off command's unless a stage log
is named.

Changes on the way
------------------

Four faults found during the pass sent the partitions back to an earlier
stage. Each is a commit of its own.

* Every pin was centred on the die edge and hung 0.048 um outside it
  (GRT-0036, and sign-off's routing check counts such a pin as outside the die).
  Pins are now set half their length in (``ecd4384``).
* The partitions stood half a 0.048 um track off the top's M4 grid, and the
  mirrored tiles half a track off in x. A trial route of the previous top
  stopped with DRT-0073 at those pins. Origins are rounded to the track grid
  (``ecd4384``).
* No port had a buffer, which sign-off's electrical check wants at every port
  that switches. ``buffer_ports`` now runs at placement (``6877bc1``).
* Once the tile port was narrowed to four dimension bits, the top kept two
  dead station flops per tile in a hold loop, which the placer put up to 241 um
  from their tile (``make check-floorplan-knn_top``). The RTL now carries only
  the four bits, which is the freeze commit.

Partitions
----------

==============================  ======================  ======================
figure                          tile                    selector
==============================  ======================  ======================
logic cells after synthesis     15,632                  29,608
placed cells at sign-off        20,104                  35,036
utilization, floorplan / final  54.0% / 58.3%           52.0% / 60.1%
clock tree, SS WNS / hold       +11.2 / +19.2           +14.1 / +13.8
global route, SS WNS / TNS      -18.0 / -40.2           -20.3 / -50.8
global route, FF hold           +9.8                    -4.0
detailed route violations       5 (M4 spacing)          0
sign-off setup, SS              -10.1 (1 endpoint)      -31.4 (50 endpoints)
sign-off hold, FF               +2.3                    -1.9 (1 endpoint)
clock latency / skew, SS        313.8 / 77.2            266.3 / 47.4
port-register skew              47.5                    26.7
clock slew, TT (limit 60)       166.1                   70.2
static IR drop (limit 0.75%)    0.73%                   1.58%
power on the workload           49.8 mW                 65.9 mW
verdict                         OPEN                    OPEN
==============================  ======================  ======================

Times in ps. Stage figures are from ``6_1_cts.timing`` and ``6_2_grt.timing``
(estimated wires), the rest from the sign-off runs with ``--record``, whose
figures are in ``signoff.csv``. Both runs end SIGNOFF OPEN: 22 checks pass,
and gatesim, slack, clocks and electrical fail at both, routing at the tile
and ir at the selector, each with a row in ``signoff/pending``. DRC, LVS,
equivalence, crossings, grid, placement, power, coverage and mutants pass at
both. A first run of each without ``--record`` failed the record check, and
the selector's also failed structure on 40 ``eg_data`` bits that the result
format defines as zero, now listed under ``[[allow]]``.

The tile's detailed route again fell to 5 violations by the fifth iteration
and kept them to the twentieth. Sign-off's routing check places all five at
pin 0 of an SRAM, between the net's wire and the macro's own M4 obstruction
0.048 um below the pin::

    inst:u_candidates/gen_word[1].u_ram/u_ram and u_candidates/read_data[0] at 19.948 111.480 um

The setup misses at both partitions are input ports into their first register
(``ft_row_in_data`` in the tile, ``row<t>_data`` in the selector). Hold repair
at the clock tree had put HB4 delay cells, some in chains, on those inputs,
which cost 150 ps each at SS once the wires were routed. The ECO stage trades
such cells for the smallest one before repair; on the tile's global-route
database that took the worst setup slack from -26.0 to +17.2 ps with
placement parasitics. Its detailed route, however, re-routed the whole tile and
then stopped with ``checkConnectivity break, net bcast_ctrl_dim[0]`` and a
segmentation fault after 15 minutes, so the stage stands outside the chain
(``make eco-tile``) and the GDS of this run is built from the routed database
as it is.

Every gate-level run of both partitions stops at cycle 0 with seeded or
all-ones initial state. An RTL assertion of a neighbouring level
(``a_rows_landed`` in the selector's fetch engine, the row store's request
check in a tile) is evaluated before the reset has reached that level's
registers, and judges their random state. The assertions need a guard that
holds until a reset has been seen, which is an RTL change for the next pass.

Top
---

The top was placed on the partitions' placed views (WNS +116.3 ps at SS with
an ideal clock, 12,260 logic cells) and its back end read their routed views.

Its clock tree first hung each partition's clock pin on the tree net whose
arrival best matched the top registers' mean less the partition's own
latency. The long wires to the pins made them arrive at 170 to 215 ps, so the
partitions' registers were clocked 140 to 180 ps after the top's (311 ps).
The pins now take a buffer each straight on the port's net, and buffers are
added at the root of the register tree until the top registers' mean meets
the partitions' registers::

    u_selector: clock pin 117.1 ps, registers 356.6 ps
    u_tile0: clock pin 191.4 ps, registers 469.8 ps
    top registers 317.8 ps, partition registers 424.8 ps
    delay stage 3: top registers 422.5 ps

The spread between the partitions (357 to 470 ps) comes from the port wires
and is not balanced yet.

==========================  ======================================
stage                       figure
==========================  ======================================
clock tree, SS WNS / hold   -60.8 / +28.6 (``scan_in`` into the selector)
global route, first         GRT-0116 after 35 minutes, 231 overflowing edges
global route, second        -71.1 ps at SS, hold +0.6 ps at FF, 2,139 overflowing edges after 15 rounds
detailed route              174 markers after the 8th of 20 iterations; not finished when this landed
==========================  ======================================

The first global route stopped with congestion. Its report puts 1,090 of the
1,132 congested edges within x 200 to 250 um and y 0 to 40 um, the part of the
strip where the query bank stands upright. The bank is 33.6 um tall in a
37.8 um strip, so every horizontal route between ingress in the west and the
selector and egress in the east must pass through 4 um above or below it. The
top's global route now allows congestion after 15 rounds and leaves the rest
to detailed routing, which reduced the markers only slowly. The bank belongs
on its side along the strip's floor, or outside the strip, in the next pass.

The worst setup path runs from the ``scan_in[8]`` port to the selector's scan
input, a single wire of about 250 um that repair left with a 680 ps slew.

Not run or not met
------------------

* The top's detailed route had run for over an hour and was in its ninth
  iteration when the work landed, so the top has no routed database, no GDS
  and no sign-off run. Flat timing (``make flat-timing``) and the bus plan on
  the routed top (``make bus-plan``) read those, and have not run on this
  pass.

* The ECO stage is out of the chain, so no level has had repair on extracted
  parasitics.
* Gate-level simulation fails at every level, for the reason above.
