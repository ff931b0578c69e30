The top's hand-off Liberty views
================================

An SoC that places sge_top times it through sge_top_slow.lib, sge_top_typical.lib and sge_top_fast.lib,
which flow/stages/views.tcl writes with write_timing_model, one corner a session. Two faults of these
views were found on the release build and the fourth full pass, whose top netlists are the same.

Clock tree paths
----------------

The views of the fourth pass gave core_clk a clock tree path that did not bound the registers' arrivals
(at TT 304.7 ps early and 205.1 ps late, where the top's registers lie between 310.7 ps and 411.5 ps).
write_timing_model ranks the clock's sinks by their latency with a tile's own clock tree path added, but
writes only the arrival at the chosen pin, and it leaves the derates out while it measures. At TT the late
path was therefore a tile's clock pin (205.1 ps, with 220.1 ps inside the tile), and the early one the
first stage of the core reset synchronizer. The typical view also read the tile's slow view.

Commit 06f5d56 writes both paths again from the derated arrivals of every register, a tile counting its
own registers by the clock tree paths of its view, and gives the typical view the tile's typical view.
On the views session run over the fourth pass's final database (TT, ps):

.. list-table::
   :header-rows: 1

   * - Path
     - write_timing_model
     - 06f5d56
   * - core_clk early, rise
     - 174.5 (with the tile's typical view)
     - 289.5
   * - core_clk late, rise
     - 417.5
     - 438.3
   * - pclk early, rise
     - 46.7
     - 44.3
   * - pclk late, rise
     - 53.3
     - 56.0

The release build's views carry this fix.

Port timing
-----------

``make check-top-view`` (scripts/check_top_view.sh) times the top's netlist with the sign-off's extraction
and the tile's views, and a one-instance wrapper of the top's Liberty cell, under the same neutral
constraints: both clocks at their pins, 5 % derates, BUFx4_ASAP7_75t_L at every input, 5 fF at every
output, inputs 300 ps after their clock's edge and outputs due at it. It compares the worst slack through
every port bit, setup at SS and hold at FF, and fails where the view reads a port more than 2 ps better
than the netlist. On the release build's views (view minus netlist, ps)::

   corner check class           ports       max      mean       min  over  max at
   slow   setup input core_clk    203     +41.3     +35.3     +17.5   203  act_valid  FAIL
   slow   setup input pclk         31     +35.8     +21.8      +9.6    31  paddr[9]  FAIL
   slow   setup output core_clk   984      -2.3      -8.0      -8.3     0  wfill_ready
   slow   setup output pclk        27      -8.8      -9.2      -9.4     0  prdata[12]
   fast   hold  input core_clk    202     +24.5     +14.2     +12.5   202  wfill_valid  FAIL
   fast   hold  input pclk         30      +3.2      +0.4      -0.9     5  scan_in[8]  FAIL
   fast   hold  output core_clk   984     +21.3     +16.5      +9.5   984  scan_out[7]  FAIL
   fast   hold  output pclk        27     +10.9      +9.6      +8.2    27  prdata[25]  FAIL
   FAIL: top view check, 6 failures

Most of the input error is the missing derates: with the derates taken out of both analyses, input setup
at SS still read up to 8 ps better and input hold at FF between -4 and +5 ps. The output hold error does
not change without them. It is the late clock-to-output arc in the fast view, the fault that the tile's
views had before they were tabulated (tile_views.rst). 26 ports have no path in either analysis
(paddr[1:0] and pwdata[31:16] reach no register, eight prdata bits are tied), and at FF the two resets,
whose hold is false.

The check was seen to fail on a copy of the slow view with one clock-to-output arc lowered by 20 ps
(psum_data[100], whose difference went from -8.2 to +12.8 ps) and on a copy with one arc removed.

Fix
---

Commit 3ed19d6, made after the release, extends the tile's tabulation to the top: each input's checks are measured again with the derates over
data and clock slews against the clock that the model relates it to (core_clk or pclk, each with its own
period), the clock-to-output arcs are tabulated over the clock's slew with the early arrival in the fast
view, and each input gets its early and late load. The top's SDC leaves its inputs undriven and its port
budgets out in the views session, as the tile's does. The top's output buffers drive up to 19 fF of wire
to their ports, so its arcs and output slews are measured at each load of the model's tables, which read
wfill_ready 5.9 ps better than the netlist when the load sat at the driver. A Liberty check cannot express
the resets' 1 ns bound that ignores the clock's latency, so the resets are timed against their clocks, as
the model times them.

The fix was run on the fourth pass's final database, which is the release's, in a scratch build folder. The tile's three views came
out byte for byte those of the release, and check-top-view read the new top views as follows::

   corner check class           ports       max      mean       min  over  max at
   slow   setup input core_clk    203      +0.1      +0.0      -7.9     0  act_data[12]
   slow   setup input pclk         31      +0.4      +0.3      -0.1     0  paddr[11]
   slow   setup output core_clk   984      -0.3      -0.3      -0.6     0  act_ready
   slow   setup output pclk        27      -0.7      -0.7      -0.7     0  pready
   fast   hold  input core_clk    202      +4.0      -0.3      -0.3     1  wfill_valid  FAIL
   fast   hold  input pclk         30      -0.2      -0.5      -0.6     0  pwdata[13]
   fast   hold  output core_clk   984      +0.1      +0.1      +0.1     0  act_ready
   fast   hold  output pclk        27      +0.4      +0.4      +0.4     0  prdata[1]
   FAIL: top view check, 1 failures

wfill_valid reaches its input buffer over 13 fF of wire, along which its slew grows from 21 to 64 ps. The
view gives the parent's driver the whole wire as a plain load and counts the wire in the check as well, so
its data arrive 4.2 ps later than on the real wire. The same port reads 7.9 ps pessimistic at SS. Placing
the buffer at the port, or an early input load of the driver's near-end capacitance, would remove it.

Not done
--------

The fix changes the top's SDC, so the top must be built again with it. No sign-off, flat timing or
hand-off check has read the new top views, and check-top-view stays out of ``make signoff`` until it
passes.
