Global route of sge_top
=======================

The top was built on the routed tile's views with the tile rows abutted (328-row tile, 88.56 um).
After the clock tree the top met setup at SS with +13.6 ps and hold with +7.9 ps at FF, with 2,139 hold
buffers, and its registers' mean clock arrival was 30.8 ps after that of the tiles' registers (the
second delay buffer overshot, see the cts log line below)::

   [INFO FLW-0121] tile registers 220.1 ps after their clock pins, top registers 17.5 ps before them
   [INFO FLW-0122] 2 delay buffers ahead of the register clock, top registers -30.8 ps before the tiles' registers

FastRoute
---------

FastRoute's first pass on the clock-tree database left overflow on every routing layer, most of it on
M6 over the third tile column::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              596173         82871           13.90%             1 /  0 / 2144
   M6             1721279        676973           39.33%             5 /  0 / 7903
   Total          7163006       1146083           16.00%             7 / 32 / 13852

Its congestion loop ran for over 25 minutes without converging and was stopped. The M6 count from the
route guides (flow/sge_top/tracks.tcl) gives at most 456, 522 and 465 nets across a line through each
tile row, of 1,383 tracks. FastRoute's original M6 resource is 58 % of M7's on the same die, so it
counts about 5 of the 9 M6 tracks in each 0.57 um cell as free. Overflow cells cluster in rows along
the full width of the array at capacity 4, and cells at capacity 0 sit at the supply stacks from M8
to the tiles' M5 straps. With the stacks cut to two cut rows and to one, on the placed database, the
overflow fell from 11,812 to 9,337 and 5,606, with rows at capacity 4 still overflowing, so the stacks
are not the whole cause. The cause of the missing M6 capacity was not found.

CUGR
----

The CUGR router routed the same database with no overflow in about four minutes. The grt stage then
stopped in repair_design::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_07497_/Y' and net
   'u_input.a0_data\[53\]' at grid (28215, 121125): found route to 2 pins, expected 3

Setup at SS was +2.3 ps and hold -56.8 ps before repair. The top therefore has no routed database yet.

Not run
-------

Detailed routing, GDS, sign-off, flat timing, the power ratios and the top's scan shift simulation.
