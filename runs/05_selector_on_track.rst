Run 05: selector with its register files on the M4 tracks
=========================================================

``make THREADS=4 build/knn_selector/6_3_route.odb`` at commit ``696663c``
rebuilt the selector from its floorplan with the register files' origins
rounded to the 0.048 um track pitch (run 04 gives the cause). The netlist was
that of the RTL after the Icarus-compatible edit of the sort buffer's
register copy, which changed synthesis slightly: 32,232 cells (29,692 logic
cells) and 4,153.8 um2 against run 03's 32,208 and 4,172.8 um2, so the core
is now 59.45 um wide (die 60.53 x 196.02 um) at 52.0%.

=======================  ==========  ==========  ==========  ==========
stage                    SS WNS      SS TNS      SS hold     FF hold
=======================  ==========  ==========  ==========  ==========
clock tree, repaired     +18.4       0           +16.3       +10.0
global route, repaired   +13.4       0           +16.3       +9.6
=======================  ==========  ==========  ==========  ==========

Times in ps, with global-route parasitics for the second row. Global route
used 28.6% of the routing resources with no overflow on any layer.

Detailed routing started at 19:19 and was still in its first pass when this
record was written, so whether the register-file pins are now reachable is
not yet known. The run ends with the session.
