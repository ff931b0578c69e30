Power ratios
============

``make power-ratios`` on the final netlists of both levels with their extracted parasitics (build of
commit f890571). The bench runs on the top's netlist with RTL tiles, each tile's ports are replayed
on the tile's netlist for every tile and load (36 replays, no mismatch), and the activity of every
cell pin is read from the simulations. Both simulations have zero delay, so glitch power is not
included. The SRAMs are shown apart and are not part of the ratios.

::

   power in mW
   load             top    tiles    cells     sram
   workload      20.561  179.902  200.463   22.576
   idle           2.056    3.523    5.579   22.551
   four_tiles    11.935   65.007   76.943   22.610

   ratio idle         2.78 % of workload, limit 15 %: PASS
   ratio four_tiles  38.38 % of workload, limit 45 %: PASS

The earlier method read register activity from an RTL simulation and left the logic between registers
to the timer, which put a tile at 51.3 mW against 14.8 to 15.2 mW here. Scan paths do not toggle in
the top simulation, because the RTL tile ties scan_out low.
