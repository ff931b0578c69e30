First pass of sge_tile to GDS
=============================

The tile was taken from its placed database to GDS and views with the flow's own stages, and the
whole sign-off run passed on the result. The pass was built twice from place.odb with the same
scripts. The first build found one electrical miss in a trial sign-off (see below), and the figures here
are those of the second build, ``make sge_tile-views`` after the fix, which rebuilt every stage from
placement in 41 minutes on 5 threads.

.. list-table:: Stages and make targets
   :header-rows: 1

   * - target
     - database
     - work
   * - ``sge_tile-scan``
     - scan.odb
     - four chains stitched by location and clock gate, scan port buffers, scan enable tree
   * - ``sge_tile-cts``
     - cts.odb
     - gates moved to their registers, clock tree, SDC read again, setup and hold repair
   * - ``sge_tile-grt``
     - grt.odb
     - global route on M2 to M5, repair with global-route parasitics
   * - ``sge_tile-route``
     - route.odb, route.spef
     - detailed route, antenna check, extraction with the kit's rules
   * - ``sge_tile-eco``
     - eco.odb, eco.spef
     - scan enable slews and hold at FF on the routed database (flow/sge_tile/eco.tcl)
   * - ``sge_tile-final``
     - final.odb, .def, .v, .gds
     - fill, netlist, GDS by KLayout
   * - ``sge_tile-views``
     - views/
     - LEF abstract, Liberty at SS, TT and FF, netlist, SPEF
   * - ``sge_tile-corners STAGE=eco``
     - reports/
     - clock tree and slack with one corner a session

Results
-------

Setup is at SS, and hold is the worse of SS and FF, with 5 % OCV, 30 ps of setup and 8 ps of hold
uncertainty. The stage figures come from the stage's own session, which loads SS and FF together. Up to
routing the parasitics are estimates, from the route stage on they are extracted.

.. list-table:: Stage figures
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold
     - overflow
     - DRC
     - cell area
     - utilization
   * - place (ideal clocks)
     - +1.3 ps
     - 0
     - -0.5 ps
     - --
     - --
     - 3,998 um2
     - 60 %
   * - scan
     - -18.8 ps
     - -965.7 ps
     - -0.5 ps
     - --
     - --
     - 4,015 um2
     - 60 %
   * - cts, before repair
     - -43.3 ps
     - -3,257 ps
     - -31.7 ps
     - --
     - --
     - 4,097 um2
     - 62 %
   * - cts
     - +9.0 ps
     - 0
     - +7.4 ps
     - --
     - --
     - 4,162 um2
     - 63 %
   * - grt, before repair
     - -43.7 ps
     - -2,299 ps
     - -0.8 ps
     - 0
     - --
     - 4,162 um2
     - 63 %
   * - grt
     - +4.0 ps
     - 0
     - +5.0 ps
     - 0
     - --
     - 4,172 um2
     - 63 %
   * - route
     - +14.4 ps
     - 0
     - +0.4 ps
     - 0
     - 0
     - 4,172 um2
     - 63 %
   * - eco
     - +14.5 ps
     - 0
     - +6.2 ps
     - 0
     - 0
     - 4,174 um2
     - 63 %
   * - sign-off
     - +14.5 ps
     - 0
     - +7.3 ps
     - --
     - 0
     - 4,141 um2
     - 62.8 %

The cell areas of the stages include the 1,130 taps (33 um2), the sign-off figure does not. The scan
stage loses 20 ps because each chain hop hangs a wire on a QN net, some of them critical, and the tree
stage buffers those off again. The grt stage has no overflow (usage M2 46 %, M3 42 %, M4 17 %, M5 5 %).

Timed with one corner a session, as sign-off times it, hold at FF read -1.2 ps after routing
(u_bank_1.positions[60]_reg/D from load_data[188]), 1.6 ps worse than the session with both corners. The
ECO therefore repairs hold with a margin of 6 ps, and reads +4.4 ps afterwards in a one-corner session.
Sign-off's own extraction gives +7.3 ps.

Chains
------

.. list-table:: Scan chains (reports/scan.chains.rpt)
   :header-rows: 1

   * - chain
     - flops
     - clock nets
     - flop to flop
     - band (y)
   * - 0
     - 670
     - 11
     - 2,469 um
     - 0.4 to 23.1 um
   * - 1
     - 670
     - 13
     - 2,435 um
     - 23.4 to 44.4 um
   * - 2
     - 670
     - 13
     - 2,115 um
     - 44.4 to 61.7 um
   * - 3
     - 669
     - 10
     - 2,216 um
     - 61.7 to 86.8 um

Each chain runs from its scan_in buffer on the west edge to its scan_out buffer on the east edge. The
order inside a band keeps the flops of one clock gate together, for the reasons given in Scan chain
order of sge_tile. The scan enable fans out to 2,679 flops and 12 gates through 38
buffers (39 after global routing).

Clock tree
----------

The tree is built from the core_clk pin at the middle of the west edge through the twelve stage and
bank clock gates, each moved to the centre of its registers first. It has 325 buffers (BUFx12f root and
trunk, BUFx8 and BUFx4 leaves, clusters of 24 within 30 um), 60 dummy loads, and 16 delay buffers
that level the ungated valid flops with the gated branches, on wires estimated on M5.

.. list-table:: Clock arrival at the 2,679 registers after the ECO (extracted, one corner a session)
   :header-rows: 1

   * - corner
     - min
     - mean
     - max
     - spread
     - largest clock-pin slew
   * - SS
     - 194.6 ps
     - 216.9 ps
     - 237.6 ps
     - 43.0 ps
     - 47.4 ps
   * - TT
     - 143.2 ps
     - 160.1 ps
     - 177.5 ps
     - 34.3 ps
     - 36.3 ps
   * - FF
     - 113.7 ps
     - 128.2 ps
     - 143.6 ps
     - 29.9 ps
     - 33.4 ps

Sign-off gives a latency of 216.9 ps, a skew of 43.0 ps, 20.7 ps between the port registers and the
mean, and 35.6 ps of clock-pin slew at TT (limit 60 ps). The port budgets are counted from the mean
arrival, so the top sees about 217 ps at SS from its clock at the tile pin to the tile's registers.

Routing and GDS
---------------

Detailed routing ended without violations after four iterations (4,135, 279, 131, 0) in 14:52 minutes,
with 119,894 um of wire (M2 37,675, M3 55,726, M4 22,309, M5 4,193 um) and 270,400 vias. No wire, via
or pin of the tile is on M6 or above: sign-off gives 0 um of wire on M6, the GDS holds no shape on M6,
V5 or above, and the LEF abstract names no layer above M5. check_antennas reported::

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The kit's technology LEF has no antenna rules, so that count is empty by construction, and sign-off
marks its antenna check as not applicable.

The GDS is streamed by KLayout's def2stream with the platform's technology file, whose LEF paths are
rewritten for the DEF's folder, and keeps the cells as instances of the kit's LVT and SLVT GDS. KLayout
reported ``All LEF cells have matching GDS/OAS cells`` and ``No orphan cells in the final layout``, with
one warning that the DEF's 1000 units per micron differ from the reader's grid, which the 1 nm DEF
grid fits. Sign-off found 0 DRC violations (10,388 markers in 11 rules that stock blocks break too) and
passed LVS.

ECO
---

The ECO stage opens route.odb with its SPEF, locks the placed cells, and runs flow/sge_tile/eco.tcl.
That script repairs the scan enable's tree with the mode's case lifted and then hold with a margin of
6 ps. It inserted 22 hold buffers, and the stage routed 44 changed nets again (violations 125, 69,
68, 0, in 12:47 minutes).

Sign-off
--------

``signoff run signoff/sge_tile.toml -j 8 --record --out build/signoff_tile_full`` ended with::

   SIGNOFF PASS sge_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

with setup +14.5 ps, hold +7.3 ps, 14.87 mW in the workload window of u_tile_0 and an IR drop of 0.35 %
(limit 1.0 %). The run wrote the tile's first row to runs/signoff.csv.

What failed
-----------

A trial sign-off on the first build failed electrical at FF::

   fail slew/func/FF: 18 pins over; worst t3_column_part[134]_reg/SE 0.3313 ns (at most 0.32)

The scan enable's tree is held constant by both modes, so neither the flow's repair nor its reports
looked at it, while sign-off reads its slews. Its buffers were sized against placement estimates, and a
BUFx24 with 69 loads came out at 331 ps once extracted. The grt stage now lifts the case and repairs with
a 15 % slew margin, which added one buffer, and the ECO repairs it once more on extracted wires. The
trial run's bench checks also failed, because its configuration lacked the SRAM's [[macro]] entry.

Not checked
-----------

- Shift mode in the flow: OpenSTA passes no clock edge through a gate whose test enable is held at 1,
  so the flow times only the seven ungated flops in shift mode. SI holds are timed in func mode too,
  because SDFH's SI checks have no condition, and sign-off timed shift mode in full (hold +7.3 ps at FF).
- The DRC deck ran on 36 of the die's 72 windows, and the kit has no LVS deck or antenna rules.
- Power rests on activity without cell delays, so glitch power is left out.
- The scan shift simulation (scripts/scan_shift.sh, Icarus, zero delay) passed on final.v with all four
  chains, 734 or 735 bits through each at 100 MHz. It reads the kit's RVT models in place of the LVT and
  SLVT cells, whose function and pins are the same. With the SI pin of t2_product[300]_reg tied low in a
  copy of the netlist, it failed with ``FAIL: chain 0 (670 flops) is broken, 364 of 734 bits wrong``.
- The views were not checked against flat timing of the top with the tile's netlist.
