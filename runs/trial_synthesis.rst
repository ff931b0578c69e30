Trial synthesis of sge_tile
===========================

The tile was synthesized with the flow's Yosys script (LVT cells, no stock adder map, flops mapped to
DFFHQNx1) at COLS = 4, as sge_pkg sets it, and from copies of the RTL with COLS changed to 3 and 5. Two
ABC mappings were tried, both with the 1000 ps delay target and the same driver and load constraints: the
flow's speed script and ABC's default script. The requirements plan about 27,000 cells per tile
(Manaslu-SGE requirements, size estimates).

.. code-block:: sh

   make sge_tile-synth

The COLS = 3 and COLS = 5 runs used the same script on a copy of the four tile files under build/, with
DESIGN_FILES pointing at the copy. COLS = 5 widens the load bus to 256 bits and needs ten SRAMs, so only
the tile was synthesized there.

.. list-table:: Cells and area by COLS and mapping
   :header-rows: 1

   * - COLS
     - default mapping, cells
     - default mapping, area (um2)
     - speed script, cells
     - speed script, area (um2)
     - flops
   * - 3
     - 22,792
     - 3,033
     - 27,569
     - 3,447
     - 2,253
   * - 4
     - 27,289
     - 3,621
     - 32,437
     - 4,058
     - 2,679
   * - 5
     - 32,257
     - 4,283
     - 38,227
     - 4,805
     - 3,158

Both COLS = 4 netlists were placed on the same 80.784 um by 92.34 um outline with the same placement
script. The speed script's netlist ended at a worst setup slack of -10.7 ps at SS, and the default
mapping's at +1.3 ps, with 11 % less cell area (place.log of each run, ideal clocks, scan flops, 5 % OCV
and 30 ps uncertainty).

The flow therefore uses ABC's default script. With it COLS = 4 gives 27,289 cells, 1.1 % above the plan,
and is the nearest of the three, so COLS stays at 4 with its 384 multiply-accumulates per slice, eight
SRAMs and 960 lane bits. The top's own logic at COLS = 4 synthesized with the same script to 8,818 cells
(2,460 flops, 20 clock gates and 1,445 buffers that insbuf adds where one net feeds several ports), with the
tiles and SRAMs as hardened blocks, against the plan's estimate of 12,000. The difference is not padded.

The tile's outline follows from the default mapping: 3,621 um2 of cells plus 195 um2 for the scan swap
(SDFHx1 against DFFHQNx1) and about 35 um2 of taps give 3,851 um2, which at 58 % needs a core of
6,640 um2. The outline is 76.464 um by 87.48 um (324 rows of 0.27 um, an even count), with one free row
at each edge, so the core is 76.464 um by 86.94 um (6,648 um2).
