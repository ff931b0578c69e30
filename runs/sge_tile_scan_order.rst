Scan chain order of sge_tile
============================

The tile's 2,679 SDFH flops are stitched into four chains after placement (``make sge_tile-scan``).
Each chain takes a band of rows with a quarter of the flops, from scan_in on the west edge to scan_out
on the east edge. The first clock tree run used chains ordered by location alone, and its hold repair
was the largest change of the whole pass, so the order was changed before the tree was built again.

Cause
-----

A hop from one flop's QN to the next flop's SI has only the clock-to-output delay and a short wire.
Where both flops hang on the same stage clock gate, the tree keeps their clocks within a few
picoseconds, and the hop holds at FF. Where they hang on different gates (twelve gates and the ungated
valid flops), the branches differ by up to about 30 ps at FF. Ordered by location alone, 1,432 of the
2,679 hops crossed from one gate to another. Hold slack at FF before repair, with placement
parasitics and the built tree:

.. list-table:: SI hold slack at FF, chains ordered by location
   :header-rows: 1

   * - hop
     - hops
     - below 0 ps
     - below 5 ps
     - worst
   * - same clock gate
     - 1,243
     - 0
     - 0
     - +5 ps
   * - different clock gates
     - 1,432
     - 240
     - 639
     - -20 ps

With a hold margin of 15 ps, repair_timing then inserted 2,818 hold buffers, 1,250 of them at SI pins
(with most of the rest in chains behind those). Legalizing them displaced cells by up to 31.5 um and
raised the wire length by 12 %, and setup fell from +10.3 ps to -30.2 ps at SS.

Fix
---

stitch_scan_chains (flow/lib/scan.tcl) keeps the bands, but inside a band it takes the flops of one
clock gate together, gate by gate from west to east, each group walked in strips of rows. A chain now
crosses between gates 10 to 13 times. The hold margin of the tree stage was also lowered to 8 ps, and
a second setup pass follows the hold repair.

.. list-table:: Tree stage before and after (SS setup, placement parasitics)
   :header-rows: 1

   * - chains
     - flop-to-flop wire per chain
     - hold buffers
     - of them at SI
     - wire length change in legalization
     - setup WNS
     - cell area
   * - by location
     - 1,107 to 1,384 um
     - 2,818
     - 1,250
     - +12 %
     - -30.2 ps
     - 4,307 um2 (65 %)
   * - by gate inside each band
     - 2,115 to 2,469 um
     - 798
     - 23
     - +4 %
     - +9.0 ps
     - 4,162 um2 (63 %)

The grouped chains carry about 4,300 um more wire in all, on M2 and M3, against some 1,300 um of
buffered detours that the hold repair had added. The remaining hold buffers are on input ports, whose
minimum delay of 0 ps is counted from the mean clock arrival, while the bank registers are clocked
later than the mean.

Not checked
-----------

The first run changed the margin and the chain order together, so the table does not separate their
shares. The SI slack study shows that the order accounts for the SI buffers.
