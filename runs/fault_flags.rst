Fault flags on the RTL and the netlists
=======================================

test=faults of tb/sge_tb.sv was run with both seeds on the RTL and on the netlists of the clean
sign-off run of commit 5a4a9ae (closure.rst), whose netlists are those of the third full build, where
the runs were first made with the same results. On the fourth full pass (sge_top_fourth_pass.rst), whose
tile netlist is unchanged, every level ran again, the top_final and stuck levels once more on its final
top netlist after the skew pass (top_final build 277 s, 17 s a seed), with the same counts, set-wins
case and lane signatures as below, and so did every level on the release build of commit 06f5d56
(release_1.0.rst), whose netlists are the fourth pass's. The RTL, the bench, the model and the case files
are unchanged since. ``scripts/fault_demo.sh LEVEL`` builds the unchanged bench with Verilator around
one design, runs it and checks the output. ``tests/fault_demo/fault_monitor.sv`` is bound into sge_tb
and prints, for every slice that the bench compares, the model's flags (the bench's a2_flags) next to
the design's fault_flag, together with every FAULT_STATUS and FAULT_MASK access and every change of irq.
``tests/fault_demo/fault_check.py`` recomputes the flags of the committed cases with model/sge_model.py
and compares them with the monitor's counts. A run fails if it exits with an error, times out (30 min),
prints no ``BENCH PASS``, or if a count, a flag or the set-wins case disagrees with the model.

::

   make fault-demo BUILD=<build folder> FAULT_OUT=<folder> FAULT_JOBS=1

The netlists are simulated with no delays, with the kit's RVT combinational models (LVT and SLVT cells
renamed to their RVT twins by scripts/power_netlist.py), functional models of SDFHx1, DFFHQNx1 and
ICGx1, and the SRAM model corrected to replace a written word. Every run starts from all zeros, and
scan_en is low.

Runs
----

Each level was built on one thread, and two levels ran side by side. The test=faults runs of the
top's netlists therefore took under half a minute each, and no split was needed.

============  ==============================================  =========  ========  ========  ===========
Level         Design                                          Build (s)  Seed 1    Seed 2    Peak memory
============  ==============================================  =========  ========  ========  ===========
rtl           RTL top and tiles                               37         <1 s      1 s       0.8 GB
tile_synth    RTL top, sge_tile/synth.v in all 12 tiles       285        1 s       1 s       3.0 GB
tile_final    RTL top, sge_tile/final.v in all 12 tiles       329        16 s      17 s      3.3 GB
top_synth     sge_top/synth.v with sge_tile/synth.v           281        2 s       1 s       3.1 GB
top_final     sge_top/final.v with sge_tile/final.v           361        19 s      19 s      3.4 GB
============  ==============================================  =========  ========  ========  ===========

All ten runs end with ``BENCH PASS``. In every run the bench compared 473 slices bit for bit, lanes and
flags, and the monitor saw the same 473 with no flag that differed from the model's. The first 224 are
the case files (faults 96, duplicates 64, extremes 64), compared line for line with their 972-bit
exp.hex lines. The other 249 come from test_faults's random sets 0 and 1 (209 slices) and from the
four-tile run that follows (40 slices), judged against the bench's own tile arithmetic. The seeds give
different lanes (monitor signatures cd12fd4c4d366a29 and 28da4b69dbfe5ed3). Each signature is the
same on all five levels::

   top_final test=faults,seed=2:
   473 slices compared, 4 irq rises, flags predicted/raised by tile: 0:28/28 2:140/140 4:24/24 6:56/56 7:209/209 9:112/112 10:28/28 11:97/97
   set wins: clear 00000084 under mask 00000080, then FAULT_STATUS 00000a84, irq held high
   lane signature 28da4b69dbfe5ed3
   PASS: top_final, +test=faults +seed=1 +test=faults +seed=2

Flags by tile
-------------

The flags were the same in all ten runs. For the faults case the prediction is the model's, from
faults.exp.hex, which fault_check.py recomputes from the fill and slice files. For sets 0 and 1 it is
the bench's, whose checksum weights have one random bit flipped in tiles 2, 7 and 9 of set 0 and in
tiles 7 and 11 of set 1. Dense slices make every such flip raise the flag, so the counts do not change
with the seed. The duplicates, extremes and four-tile runs predicted no flag, and none was raised. Tile
9 is disabled in the faults case (TILE_EN 0xDFF).

=====  ===========================  ===============================  ==========================
Tile   faults case, model / design  sets 0 and 1, bench / design     total, predicted / raised
=====  ===========================  ===============================  ==========================
0      28 / 28                      0 / 0                            28 / 28
2      28 / 28                      112 / 112                        140 / 140
4      24 / 24                      0 / 0                            24 / 24
6      56 / 56                      0 / 0                            56 / 56
7      0 / 0                        209 / 209                        209 / 209
9      0 / 0                        112 / 112                        112 / 112
10     28 / 28                      0 / 0                            28 / 28
11     0 / 0                        97 / 97                          97 / 97
other  0 / 0                        0 / 0                            0 / 0
=====  ===========================  ===============================  ==========================

FAULT_STATUS, mask and irq
--------------------------

The monitor's access and irq lines were identical, edge for edge, in all ten runs. An access is shown
at the core edge at which its APB transfer completed, and its effect in the core comes some edges
earlier.

=====  ==========================================================  ======================================
Edge   Event                                                       Outcome
=====  ==========================================================  ======================================
501    first flag of the faults case                               irq rises
670    read FAULT_STATUS                                           0x455 (tiles 0, 2, 4, 6 and 10)
700    write FAULT_MASK 0xFFFFFBAA (the complement)                irq falls at 684
735    write FAULT_MASK 0x001 (lowest bit seen)                    irq rises at 719
830    write FAULT_STATUS 0x001, read at 860                       0x454
890    write FAULT_STATUS 0x000, read at 920                       0x454, a zero clears nothing
1382   read FAULT_STATUS after the duplicates run starts           0x454, a run start clears nothing
1412   write FAULT_STATUS 0xFFFFFFFF, read at 1442                 0x000, irq falls at 1396
2344   read FAULT_STATUS in sets 0 and 1                           0xA84 (tiles 2, 7, 9 and 11)
2374   write FAULT_MASK 0x080                                      irq stays high
2415   write FAULT_STATUS 0x084 while tile 7 flags every slice     set wins: read 0xA84 at 2580
2610   write FAULT_STATUS 0xFFF, read at 2640                      0x000, irq falls at 2594
2670   write FAULT_MASK 0xFFF, then one slice of set 1             irq rises at 2682
2715   write FAULT_STATUS 0xFFF                                    irq falls at 2699
2971   read FAULT_STATUS after the run with TILE_EN 0x452          0x000
=====  ==========================================================  ======================================

irq did not fall between the rise at 2266 and the fall at 2594, so the clear of bit 7 never won
against the new faults of tile 7.

Planted stuck bit
-----------------

``scripts/fault_demo.sh stuck`` copies the tile's final netlist as module sge_tile_stuck and ties the D
pin of ``t2_product[37]_reg`` to 1'b1. That pin is the only load of net ``products[37]``, which is bit 5
of the product of column 0, entry 2, so this is a stuck-at-1 on one multiplier output. A copy of the
top's final netlist uses the module for u_tile_5 only. The other eleven tiles keep sge_tile. The run is
test=workload, whose weights are all consistent, so the model predicts no flag. fault_check.py computes
the same slices with the bit stuck and predicts where the flag must rise and what lane 20 (tile 5,
column 0) must read.

The bench failed, as it must. The monitor saw 13 slices before the bench stopped at its limit of 20
errors. Tile 5 raised its flag on slices 5, 10, 11 and 12, exactly the slices that the model with the
bit stuck predicts, and no other tile raised one. irq rose at edge 601, two edges after the flag of
slice 5 was on the pins, which means FAULT_STATUS bit 5 had been set in between. Each wrong lane is
the model's lane plus 0x20, the value that the stuck-bit model gives::

   ERROR at 599.000 ns: slice 5: tile 5 lanes 01e7002840fb0e80722c, expected 01e7002840fb0e80720c
   ERROR at 599.000 ns: slice 5: fault_flag 020, expected 000
   ERROR at 599.000 ns: slice 5: outputs differ from the case file
   ERROR at 601.000 ns: irq is high with fault status 000 and mask fff

=====  =====================  ==================  =========================  ===========
Slice  Flag, model / design   Lane 20, model      Lane 20, stuck-bit model   Lane 20, design
=====  =====================  ==================  =========================  ===========
5      0 / 1                  0720C               0722C                      0722C
10     0 / 1                  019CC               019EC                      019EC
11     0 / 1                  01FD0               01FF0                      01FF0
12     0 / 1                  FDC78               FDC98                      FDC98
13     0 / 1                  FF0FE               FF11E                      FF11E
=====  =====================  ==================  =========================  ===========

Slice 13 comes from the bench's error lines alone, because the bench stopped before the monitor read
that slice. The build took 389 s and the run 4 s (3.5 GB peak).

Checks on bad input
-------------------

Each check was shown failing once. A missing netlist stops the script before anything is built
(``FAIL: missing /nonexistent/sge_top/final.v``), and so does an unknown level. Copies of a passing log
were edited and checked again. With one raised count lowered, the check printed ``FAIL: faults, tile 6:
the case file has 56 flags, the bench predicted 56, the design raised 55``. With an irq fall inserted
after the clear of 0x084, it printed ``FAIL: the set-wins case did not hold: irq fell during the clear
of 00000084 under mask 00000080``. With bit 7 missing from the following read, it failed on the set-wins
case, and without ``BENCH PASS`` it printed ``FAIL: the bench did not pass``. The planted run's log,
checked against a stuck-at-0 or against bit 38, fails because the predicted slices differ, and a
passing test=faults log fails the planted check because the bench did not fail.

Not covered
-----------

- The load address path. A fault there loads another set's row, whose checksum weights are consistent
  with it, so no flag rises (specification, Checksum coverage). No such fault was planted. The bench's
  lane comparison would catch it in simulation, but the checksum would not.
- The T5 and A2 lane registers and the wires between them. They lie after the comparison, so the
  checksum cannot see them. Nothing was planted there either.
- The gather muxes and the multipliers. test=faults reaches the flag only through inconsistent checksum
  weights, and the datapath is fault-free in all ten runs. The planted fault is one stuck-at-1 at one
  multiplier output bit of one tile. No fault inside a gather mux or inside a multiplier's logic, no
  stuck-at-0 and no fault on the checksum side was tried.
- The planted run covers only the 14 slices before the bench's error limit. FAULT_STATUS is seen only
  through irq there, because test=workload reads no register.
- The runs have no delays, start from zeros rather than from random states, and hold scan_en low.
