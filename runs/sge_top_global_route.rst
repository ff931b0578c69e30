Global route of sge_top
=======================

The top was built on the routed tile's views with the tile rows abutted (328-row tile, 88.56 um).

FastRoute
---------

FastRoute's first pass on the clock-tree database left overflow on every routing layer, most of it on
M6 over the third tile column::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              596173         82871           13.90%             1 /  0 / 2144
   M6             1721279        676973           39.33%             5 /  0 / 7903
   Total          7163006       1146083           16.00%             7 / 32 / 13852

Its congestion loop ran for over 25 minutes without converging and was stopped. FastRoute's original M6
resource is 58 % of M7's on the same die, so it counts about 5 of the 9 M6 tracks in each 0.57 um cell
as free. Overflow cells cluster in rows along the full width of the array at capacity 4, and cells at
capacity 0 sit at the supply stacks from M8 to the tiles' M5 straps. With the stacks cut to two cut
rows and to one, on the placed database, the overflow fell from 11,812 to 9,337 and 5,606, so the
stacks are not the whole cause. The cause of the missing M6 capacity was not found, and the top is
routed with CUGR.

CUGR
----

CUGR routes the same database with no overflow in a few seconds. Three problems had to be worked round:

- repair_design rebuilds each net's tree from the global routes and stops on CUGR's routes with
  RSZ-0074 (a route that reaches fewer pins than the net). Slew and capacitance are now repaired on the
  placement estimate before routing (69 slew violations, 37 buffers, 7 resized).
- A second CUGR pass in the same session adds its demand to the first one's (19,657 overflow, and
  GRT-0076 for a net without guides), and incremental routing after an edit crashed in
  GlobalRouter::addDirtyNet and in CUGR::updateDbCongestion. The repaired design is therefore routed
  again in a session of its own (flow/sge_top/grt_route.tcl).
- The router keeps clock nets between buffers on M4 to M7 but routes leaf nets, and nets that drive a
  register as well as buffers, partly on M3. At the M7 estimate that the clock tree was built with,
  the long nets of the register tree in the west strip had a third of their routed resistance, and
  hold read -56.8 ps at FF after routing (a 115 ps leaf buffer stage behind a 222 ps slew). The clock
  wires are now estimated at M4 from the clock tree on.

The unrepaired route then read +8.4 ps of setup at SS and -36.8 ps of hold at FF. Hold repair on the
global-route parasitics inserted 611 buffers.

======================  ===========  =============  ==========
Database                Setup SS     Hold FF        Overflow
======================  ===========  =============  ==========
cts, M7 clock estimate  +13.6 ps     +7.9 ps
CUGR, M7 estimate       +2.3 ps      -56.8 ps       0
cts, M4 clock estimate  +9.2 ps      +7.0 ps
CUGR, unrepaired        +8.4 ps      -36.8 ps       0
CUGR, repaired          +7.4 ps      -0.7 ps        0
======================  ===========  =============  ==========

The last row is from build/sge_top/grt_route.log::

   [INFO GRT-0018] Total wirelength: 676444 um
   grt slow: worst setup 7.4 ps, tns 0.0 ps, worst hold 5.3 ps
   grt fast: worst setup 206.1 ps, tns 0.0 ps, worst hold -0.7 ps

M6 over the tile rows
---------------------

flow/sge_top/tracks.tcl counts the nets whose M6 guides cross vertical lines through each tile row, at
the middle of each tile column and channel. The most is 584 of 1,383 tracks (42 %), against about
570 in the specification's budget::

   tile row 0: most M6 nets across 515 of 1383 tracks (361 386 436 506 515 502 268)
   tile row 1: most M6 nets across 584 of 1383 tracks (342 380 428 502 507 584 264)
   tile row 2: most M6 nets across 572 of 1383 tracks (338 365 422 502 504 572 264)

The register-delay loop of the clock stage now takes out a buffer that moves the gap past zero by more
than it closed. On the M4 estimate the top's registers came 45.0 ps after the tiles' registers, and
three delay buffers ahead of the tile trunk brought them to 2.8 ps before.
