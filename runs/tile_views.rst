Timing through the tile's views
===============================

The top is built and signed off through the tile's Liberty views, which flow/stages/views.tcl writes with
write_timing_model, one corner a session. Flat timing (scripts/flat_timing.sh) times the same top with the
tile's netlist and parasitics on all twelve copies. Both were compared on the third full pass (top built at
commit f74a077, tile at e560069), with the same top netlist, parasitics, constraints and 5 % OCV, by
scripts/check_handoff.sh and by path reports of one arc. The views of that pass were written by
write_timing_model alone, and the sections up to Fix describe them.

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

Fix
---

flow/stages/views.tcl now measures the tile's pins again in the session that writes each view, and
rewrites the model's tables from those measurements:

- Every setup and hold check at an input becomes a table over the data pin's slew (0 to 320 ps) and the
  clock's slew (0 to 80 ps), measured with the tile's derates and propagated clock.
- Every clock-to-output arc is tabulated over the clock's slew as well, and the fast view takes the early
  arrival at the output, the slow and typical views the late one.
- Each input gets its early and late load as a capacitance range, in place of the late load alone.
- The tile's SDC leaves every input undriven in that session, since write_timing_model adds a driver's
  delay to each arc and the tables are read against the slews that the top gives.

The session stops with an error where a measured value does not match the model's own at the model's slew,
an arrival is missing, an early arrival is later than the late one, or a table line is not parsed. Each view
is still written in a session of its own.

Fourth full pass
----------------

On the fourth full pass (sge_top_fourth_pass.rst) the top was built on the new views, and
scripts/check_handoff.sh, now part of ``make signoff`` with a tolerance of 2 ps, compared them with flat
timing::

   corner check  paths              view      flat   view-flat
   slow   setup  worst_slack        56.4      16.5       +39.9  (flat worst inside a tile)
   slow   setup  top_to_tile       214.1     215.5        -1.4
   slow   setup  tile_to_top       400.8     401.6        -0.8
   slow   setup  tile_to_tile      489.7     489.7        +0.0
   fast   hold   worst_slack         5.1       5.1        +0.0
   fast   hold   top_to_tile        27.5      27.9        -0.4
   fast   hold   tile_to_top        19.9      20.0        -0.1
   fast   hold   tile_to_tile      100.7     101.0        -0.3
   PASS: hand-off views of sge_tile sge_top agree

The worst setup slack differs because flat timing's worst path lies inside a tile, which the view does not
contain. Seeing the tile-to-top hold as it is, the top's hold repair now fixed the east strip's lanes, and
flat hold from a tile to the top rose from +3.3 ps to +20.0 ps.

One table still serves both checks of a corner. The slow view's clock-to-output arcs come from the late
arrival, so hold read at SS through it is optimistic by the early-to-late gap (5 to 10 ps), and the fast
view's early arcs make setup at FF optimistic by the same amount. Through the views, the top's last ECO
session reads hold at SS of +15.9 ps and setup at FF of +233.5 ps, both above that gap. Since commit 06f5d56
flat timing also runs each corner's other check, and on the release build it reads hold at SS of +15.9 ps
and setup at FF of +225.4 ps (release_1.0.rst). Early and late views per corner would need the top's flow to
read them with -min and -max, which it does not.
