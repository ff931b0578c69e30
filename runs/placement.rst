Placement of both levels
========================

Both levels were placed at 1.0 GHz with scan flops (SDFHx1 after the swap), clock gates, 5 % OCV derates
and 30 ps of setup uncertainty, with ideal clocks and placement parasitics. Setup is read at SS and hold
at FF, both corners loaded in one session.

.. code-block:: sh

   make sge_tile-place
   make sge_top-place

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (no taps)
     - Cell area (um2)
     - Utilization
     - WNS at SS (ps)
     - TNS at SS (ps)
     - Hold at FF (ps)
   * - sge_tile
     - 29,179
     - 3,965
     - 60.1 %
     - +1.3
     - 0
     - -0.5
   * - sge_top
     - 11,141 and 20 macros
     - 1,619
     - 53.3 %
     - +14.1
     - 0
     - -9.5

The utilizations are those of scripts/check_floorplan.tcl: the tile's cells over its core, and the top's
cells, the twelve tiles' cells and the SRAMs over the top's core. Hold is repaired after the clock tree.

Tile
----

The worst path runs from the T1 bank tag to a T2 product, through the bank select (fanout about 700,
buffered), the 2:1 bank multiplexer and the 8 x 8 multiplier::

    Startpoint: t1_bank_reg (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: t2_check_product[34]_reg
                                      1.31   slack (MET)

The T2 to T3 reduction and the T3 to T4 sums follow within a few ps, so the tile has little margin left
for clock skew after the tree. The bank select could be moved ahead of the T1 register (values and
checksum weights selected by the T0 tag and registered), at about 416 flops a tile. This was not done,
because the routed tile met timing without it (runs/sge_tile_first_pass.rst).

The speed-script netlist on the plan's first outline (80.784 um by 92.34 um) ended at -10.7 ps on the same
path (runs/trial_synthesis.rst).

Top
---

The worst core_clk path is an A2 fault flag register to its port, whose 550 ps output budget leaves 14 ps.
The register also feeds FAULT_STATUS in the west strip, which pulls it away from the east pins::

    Startpoint: u_output.fault_flag[4]_reg
    fault_flag[4] (out)                 405.88   data arrival time
                                         14.12   slack (MET)

Repair buffers land on the straight line of a net, often over a tile, so detailed placement is allowed
to move a cell up to 1,600 sites across and 400 rows down to reach a channel. The first run without that
stopped in legalization (DPL-0036). Global placement did not reach its overflow target (weighted 0.191,
reverted to the best iteration), which the global route of the first full pass judges.

Hold misses at FF before the tree are all on SRAM address and chip-enable pins, which need about 50 ps
of hold.

.. image:: sge_top_place.png
   :width: 600

.. image:: sge_tile_place.png
   :width: 300
