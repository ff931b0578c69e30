Timing through the tile's views
===============================

The top is built and signed off through the tile's Liberty views, which flow/stages/views.tcl writes with
write_timing_model, one corner a session. Flat timing (scripts/flat_timing.sh) times the same top with the
tile's netlist and parasitics on all twelve copies. Both were compared on the third full pass (top built at
commit f74a077, tile at e560069), with the same top netlist, parasitics, constraints and 5 % OCV, by
scripts/check_handoff.sh and by path reports of one arc.

Hold into the east strip
------------------------

The worst flat hold from a tile to the top is +3.31 ps at FF, from u_tile_6/t5_lane[74]_reg to
u_output.g_tile[6].lanes[77]_reg. Through sge_tile_fast.lib the same endpoint reads +11.09 ps, so the view
is 7.78 ps optimistic there. The +6.7 ps that the top's sign-off reports is its worst hold overall, on a path
inside the top (u_input.g_row[0].data[53]_reg to u_input.g_row[1].data[89]_reg), and not this arc. Over all
988 endpoints that a tile output reaches, the view reads 7.4 ps better than flat at the median and 8.5 ps at
most, and 987 of them read better.

.. list-table:: lanes[77]_reg/D at FF, derated, in ps
   :header-rows: 1

   * - Segment
     - Flat
     - View
     - Difference
   * - Top clock to u_tile_6_clock/Y
     - 136.31
     - 137.53
     - +1.22
   * - Tile clock entry to clkbuf_0_core_clk/Y
     - 16.48
     - 15.12
     - -1.36
   * - Tile clock tree to t5_lane[74]_reg/CLK
     - 104.75
     - 110.98
     - +6.23
   * - CLK to psum_data[77]
     - 63.11
     - 65.41
     - +2.30
   * - Top wire and AND2 to D
     - 21.75
     - 21.15
     - -0.60
   * - Arrival at D
     - 342.40
     - 350.18
     - +7.78
   * - Required (8 ps uncertainty, CRPR 0, hold 4.89 and 4.90)
     - 339.09
     - 339.09
     - 0.00

write_timing_model builds each clock-to-output arc from the late arrival at the output, without derates. At
FF the late arrival takes the upper end of each pin's capacitance range (BUFx12f A is 2.18 to 2.71 fF), so
the arc carries the tile's late clock tree and clock-to-output delay, 8.5 ps more than the early path inside
the tile. The top's 0.95 early derate is applied to the arc (200.74 ps in the table, 190.71 ps in the path),
as flat timing applies it inside the tile. The top's clock driver sees the view's lumped late-side pin
capacitance (10.77 fF, +1.22 ps). Two modelling differences point the other way: the view session leaves
the clock undriven, so the tile's first clock buffer sees an 11 ps edge instead of 19.5 ps (-1.36 ps), and
the tile's short output wire is folded into the table (-0.60 ps). CRPR is zero in both, as the capture clock
leaves the launch path at the core_clk port.

Setup and the other arcs
------------------------

scripts/check_handoff.sh compares the worst slack of each path class through the views with flat timing, in
the functional mode, and fails where the view reads more than 5 ps better (the smallest margin the top's
repair keeps). On the third full pass it failed on six classes:

.. list-table:: Worst slack in ps, view and flat
   :header-rows: 1

   * - Corner and check
     - Paths
     - View
     - Flat
     - Difference
   * - SS setup
     - top to tile
     - 234.6
     - 212.5
     - +22.1
   * - SS setup
     - tile to top
     - 399.0
     - 393.0
     - +6.0
   * - SS setup
     - tile to tile
     - 513.6
     - 480.8
     - +32.8
   * - FF hold
     - top to tile
     - 20.5
     - 12.1
     - +8.4
   * - FF hold
     - tile to top
     - 11.1
     - 3.3
     - +7.8
   * - FF hold
     - tile to tile
     - 108.7
     - 97.7
     - +11.0

The setup and hold values at the tile's inputs are scalars written from the tile's own late clock arrival
and without its derates, so the capture side inside the tile is optimistic in the same way. The design meets
timing flat (setup +16.5 ps, hold +3.3 ps), and flat timing is part of ``make signoff``, so no miss is hidden
from the project. The views are part of the hand-off, and an integrator who times through them alone reads
up to 8.4 ps too much hold slack and up to 32.8 ps too much setup slack at the tile's pins.

Fix, tested on the fast view only
---------------------------------

A change to flow/stages/views.tcl moves each clock-to-output table of the fast view back by the gap between
the late and early arrival at its output, both taken without derates (5.3 to 9.9 ps over 172 tables, 9.41 ps
on psum_data[77] fall), and stops with an error if an arrival is missing, negative or has no arc to move. On
a copy of the third pass's fast view, the arc above then reads +2.14 ps (1.17 ps below flat), and no
tile-to-top endpoint reads better than flat (view minus flat from -0.67 to -1.22 ps at the median):

.. list-table:: Tile-to-top hold at FF in ps
   :header-rows: 1

   * - Endpoint
     - Flat
     - View as built
     - Patched view
   * - lanes[77]
     - 3.31
     - 11.09
     - 2.14
   * - lanes[39]
     - 6.74
     - 14.89
     - 5.55
   * - lanes[21]
     - 7.07
     - 14.46
     - 5.83
   * - lanes[79]
     - 7.08
     - 15.33
     - 5.92
   * - lanes[75]
     - 7.31
     - 14.95
     - 6.06

The change is not in the flow yet, because it changes the views that the top is built on, and with them
the top's hold repair: it needs a full rebuild of the top. Not done: the slow and typical views (setup at
the tile's inputs and outputs), the scalar constraints at the tile's inputs, the top's rebuild and
sign-off on the patched views, and the same correction for the top's own views in the hand-off.
