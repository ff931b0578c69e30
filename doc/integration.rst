=============================
Manaslu-SGE integration notes
=============================

sge_top is delivered as a hard block for ASAP7, and the NPU places four copies of it. Each copy holds the whole
engine: twelve sge_tile blocks in three rows of four, eight fakeram_256x64 SRAMs in the west strip, and the top's
own logic in the strips and channels. It takes core_clk (1.0 GHz) and pclk (200 MHz, asynchronous to core_clk),
receives its supply at bump pads on its own M9 mesh, and has signal pins on all four edges. The ports and
registers are specified in the Manaslu-SGE interface specification, and the function and pipeline in the
Manaslu-SGE specification. Every figure below comes from the release build of release 1.0.1, commit 489a841 (see
Sources of the figures).


Outline and pins
================

The block is 401.382 um wide and 270.000 um tall (108,373 um2). Its core is 397.062 um by 265.68 um (105,491 um2),
set 2.16 um inside the die edge on every side. The tile array fills the height of the core. West of it a strip
51.786 um wide holds the SRAMs in two columns of four, the input, load and fill logic and the APB registers, and
east of it a strip 15.12 um wide holds the output registers. The channels between tile columns are 8.1 um wide.

.. list-table:: Macros (lower-left corners in um, from the die's south-west corner)
   :header-rows: 1
   :widths: 28 16 14 8 34

   * - Instances
     - Master
     - Size (um)
     - Orient
     - Placement
   * - u_tile_0 to u_tile_3, u_tile_4 to u_tile_7, u_tile_8 to u_tile_11 (rows 0, 1 and 2)
     - sge_tile
     - 76.464 x 88.56
     - R0
     - columns at x = 53.946, 138.510, 223.074 and 307.638, rows at y = 179.280, 90.720 and 2.160
   * - u_sram_0 to u_sram_3
     - fakeram_256x64
     - 16.72 x 42.00
     - MY
     - x = 29.140, y = 189.120, 139.056, 88.944 and 38.832
   * - u_sram_4 to u_sram_7
     - fakeram_256x64
     - 16.72 x 42.00
     - MY
     - x = 4.320, y as for u_sram_0 to u_sram_3

The top routes its signals on M2 to M7 and keeps M8 and M9 for its supply mesh. The LEF abstract obstructs every
layer from M1 to M9 over the whole outline, so no wire of the SoC may cross the block, and the supply connects only
at the M9 straps of VDD and VSS (see Supply mesh and IR drop).

Signal pins lie on the die edge. The data ports of the west and east edges use the horizontal layers M4 and M6,
and the APB and scan ports of the north and south edges the vertical layers M5 and M7. Within a group the pins
alternate between the two layers in bit order, so that neighbouring pins sit on different metals. Each pin is a
rectangle at the edge, 0.084 um deep and 0.024 um wide on M4 and M5, and 0.070 um deep and 0.032 um wide on M6 and
M7.

==========  ====  ====  ====  ====  =====
Edge        M4    M5    M6    M7    Pins
==========  ====  ====  ====  ====  =====
West        102         96          198
East        487         486         973
North             42          42    84
South             10          9     19
All         589   52    582   51    1,274
==========  ====  ====  ====  ====  =====

.. list-table:: Pin positions (pin centres in um along the edge, y on the west and east edges, x on the north and
   south edges)
   :header-rows: 1
   :widths: 9 57 12 22

   * - Edge
     - Pins, in order along the edge
     - Layers
     - Position (um)
   * - West
     - wfill_data[0] to wfill_data[63]
     - M4, M6
     - 10.476 to 51.856
   * - West
     - act_data[0] to act_data[63]
     - M4, M6
     - 65.532 to 130.512
   * - West
     - wfill_ready, wfill_valid, core_clk, core_rst_n, act_valid, act_ready, 0.96 um apart
     - M4
     - 133.068 to 137.868
   * - West
     - act_data[64] to act_data[127]
     - M4, M6
     - 139.500 to 204.496
   * - East
     - psum_data[640] to psum_data[959], fault_flag[8] to fault_flag[11] (tile row 2)
     - M4, M6
     - 3.276 to 89.616
   * - East
     - psum_data[320] to psum_data[639], fault_flag[4] to fault_flag[7], psum_valid (tile row 1)
     - M4, M6
     - 91.836 to 178.140
   * - East
     - psum_data[0] to psum_data[319], fault_flag[0] to fault_flag[3] (tile row 0)
     - M4, M6
     - 180.396 to 266.704
   * - North
     - pclk, presetn, psel, penable, pwrite, paddr[0] to paddr[11], pwdata[0] to pwdata[31], prdata[0] to
       prdata[31], pready, pslverr, irq
     - M5, M7
     - 4.428 to 51.664
   * - South
     - scan_en, scan_in[0] to scan_in[8], scan_out[0] to scan_out[8]
     - M5, M7
     - 4.908 to 31.404

The lanes and flags of each tile row leave beside that row, and the north and south pins lie over the west strip.

``make handoff`` writes the block's views to build/handoff/sge_top: the GDS, the LEF abstract, Liberty at the slow,
typical and fast corners, the netlist, the SPEF and the constraints of both modes. Each Liberty view serves setup
and hold at its own corner (see Timing through the hand-off views). The views limit the transition at every input
pin to 320 ps, the kit's limit. The constraints take their reference clock arrival from the sign-off's SDC
procedures (at_mean_arrival), which must be installed where they are read. In standalone OpenSTA these procedures
count the tiles' and SRAMs' clock pins into the mean (438.0 ps at SS instead of 438.9 ps) and pick another
reference register. In the build of commit ec484cc the worst port slack at SS read the same there as in OpenROAD;
that comparison was not repeated on this build. The figures here were read in OpenROAD, as
the flow and the sign-off read them.


Clocks
======

core_clk enters on the west edge at mid-height (M4, centre at y = 134.988 um) and pclk on the north edge next to
the north-west corner (M5, centre at x = 4.428 um). From the core_clk pin a register tree serves the top's
registers and the SRAMs, and a trunk along the middle of the array serves the twelve tile clock pins, each through
a buffer at the middle of the tile's west edge. pclk drives a small tree in the north-west corner.

The arrivals below were read with OpenSTA on the final netlist and the sign-off's extraction, one corner a
session, with the input driver of Port budgets at the clock pins. The arrival at a register is the mean of its
early and late arrival, as the port budgets take it. The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). The largest offset is that of the 1,261 core_clk and 78 pclk registers on port paths, against the
sign-off's limit of 5% of the period.

.. list-table:: Clock arrival at the top's registers (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Min
     - Mean
     - Max
     - Spread
     - Largest offset of a port register from the mean
     - Limit
   * - core_clk
     - SS
     - 2,375
     - 396.2
     - 438.9
     - 544.7
     - 148.5
     - 42.7
     - 50
   * - core_clk
     - TT
     - 2,375
     - 300.8
     - 338.5
     - 439.6
     - 138.8
     - 40.1
     - 50
   * - core_clk
     - FF
     - 2,375
     - 247.6
     - 283.0
     - 381.4
     - 133.7
     - 41.0
     - 50
   * - pclk
     - SS
     - 85
     - 59.0
     - 64.3
     - 66.6
     - 7.7
     - 5.3
     - 250
   * - pclk
     - TT
     - 85
     - 44.0
     - 49.7
     - 52.1
     - 8.1
     - 5.7
     - 250
   * - pclk
     - FF
     - 85
     - 36.1
     - 41.9
     - 44.3
     - 8.2
     - 5.8
     - 250

The mean is the insertion delay that the SoC's clock tree must allow for at each clock pin, because the port
budgets count from it. The SoC's registers that exchange data with the block are balanced to the arrival at the
block's pin plus this mean. The largest clock-pin slew is 41.6 ps at TT (limit 60 ps).

The hand-off Liberty views give each clock a clock tree path that bounds the derated arrivals at every register of
the block, the tiles' registers included through the clock tree paths of the tile's view: core_clk 338.1 ps early
and 567.0 ps late at SS, 261.7 ps and 458.7 ps at TT, and 219.4 ps and 398.7 ps at FF (rising edge), and pclk 46.4
ps and 64.1 ps at SS. These paths bound the spread and are not the insertion delay that the budgets count from.
Clock balancing in the SoC should take the means in the table above.

.. list-table:: Clock arrival at the macros' clock pins (ps, min / mean / max, all estimates)
   :header-rows: 1

   * - Corner
     - Tile clock pins
     - Clock tree path inside the tile, early / late (tile's view)
     - SRAM clock pins
   * - SS
     - 233.8 / 250.1 / 276.2
     - 170.9 / 222.1
     - 373.1 / 443.6 / 488.1
   * - TT
     - 177.2 / 190.0 / 205.7
     - 127.9 / 167.7
     - 287.6 / 345.6 / 384.5
   * - FF
     - 142.3 / 155.1 / 164.9
     - 103.8 / 137.6
     - 240.2 / 291.2 / 326.4

The tiles' registers follow their clock pins by the clock tree path of the tile's view, and the tile pins are
clocked about that much earlier than the top's registers, so that paths between the top and the tiles see little
skew. Inside the tiles the figures rest on the tile's abstract view, and at the SRAM pins on the typical-only SRAM
model, so both are estimates. The arrivals at the top's registers come from the top's netlist and extraction alone.

The table below gives the arrival at the registers that launch or capture each port group. act_valid and
wfill_valid also reach the enables of two clock gates (u_input.u_gate_a0 and u_fill.u_gate_data), whose clocks
arrive 179.6 ps and 83.4 ps before the registers' mean at SS. Their checks pass with 110.9 ps and 115.7 ps of setup
slack at SS and are part of the slacks in Port budgets.

.. list-table:: Clock arrival at the registers of each port group (ps, mean and range)
   :header-rows: 1
   :widths: 30 10 10 17 17 16

   * - Ports
     - Clock
     - Registers
     - SS
     - TT
     - FF
   * - act_valid, act_data
     - core_clk
     - 197
     - 422.6 (414.2 to 478.6)
     - 326.9 (317.5 to 378.6)
     - 274.1 (263.8 to 322.8)
   * - act_ready
     - core_clk
     - 1
     - 424.7
     - 331.2
     - 279.9
   * - wfill_valid, wfill_data
     - core_clk
     - 97
     - 432.1 (419.1 to 439.1)
     - 335.4 (326.1 to 338.9)
     - 282.0 (275.0 to 285.2)
   * - wfill_ready
     - core_clk
     - 1
     - 421.7
     - 328.0
     - 276.6
   * - psum_valid, psum_data
     - core_clk
     - 961
     - 447.1 (422.4 to 469.2)
     - 343.2 (327.1 to 357.1)
     - 285.6 (273.4 to 295.6)
   * - fault_flag, irq
     - core_clk
     - 13
     - 425.1 (396.2 to 476.3)
     - 331.1 (300.8 to 378.3)
     - 279.2 (247.6 to 323.9)
   * - scan_in[0] to scan_in[7]
     - core_clk
     - 8
     - 422.6 (414.2 to 435.9)
     - 326.0 (317.6 to 337.9)
     - 272.7 (264.1 to 284.6)
   * - scan_out[0] to scan_out[7]
     - core_clk
     - 8
     - 427.8 (407.1 to 459.3)
     - 331.8 (315.6 to 361.2)
     - 278.8 (264.2 to 306.6)
   * - core_rst_n
     - core_clk
     - 1
     - 442.3
     - 345.7
     - 292.2
   * - psel, penable, pwrite, paddr, pwdata
     - pclk
     - 77
     - 64.3 (59.0 to 66.6)
     - 49.7 (44.0 to 52.1)
     - 41.9 (36.1 to 44.3)
   * - prdata, pready, pslverr
     - pclk
     - 20
     - 63.5 (62.5 to 63.9)
     - 48.9 (47.8 to 49.4)
     - 41.2 (40.0 to 41.6)
   * - scan_in[8]
     - pclk
     - 1
     - 66.4
     - 51.8
     - 44.0
   * - scan_out[8]
     - pclk
     - 1
     - 63.7
     - 49.1
     - 41.4
   * - presetn
     - pclk
     - 1
     - 59.1
     - 44.1
     - 36.2


Port budgets
============

Each budget is the external delay that the SoC may use on its side of a port, counted from the mean clock arrival
at the block's registers (see Clocks). Inputs are assumed to be driven by BUFx4_ASAP7_75t_L and outputs to drive
5 fF, and the transition at an input pin must stay within 320 ps. The budgets, the driver and the load are those
of the Manaslu-SGE specification, Clocks and port budgets, and stand in the block's locked limits. The scan ports
get the fill port's 500 ps in func mode. Every minimum external delay is 0 ps, and the SoC meets it where its
registers at these ports are clocked with the block's mean arrival.

The slacks below are the worst of each group in func mode, setup at SS and hold at SS and FF, with 30 ps of setup
and 8 ps of hold uncertainty and 5% OCV. The worst port path, act_valid to u_loader.addr[10]_reg at 48.9 ps, is
also the worst setup path of the top at SS.

.. list-table:: Port budgets in func mode and the slack left inside the block (ps)
   :header-rows: 1
   :widths: 30 10 10 10 14 13 13

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Setup slack, SS
     - Hold slack, SS
     - Hold slack, FF
   * - act_valid, act_data
     - core_clk
     - 400
     -
     - 48.9
     - 24.9
     - 9.8
   * - act_ready
     - core_clk
     -
     - 400
     - 353.4
     - 179.6
     - 95.8
   * - wfill_valid, wfill_data
     - core_clk
     - 500
     -
     - 92.7
     - 42.1
     - 9.3
   * - wfill_ready
     - core_clk
     -
     - 500
     - 302.0
     - 141.0
     - 74.7
   * - psum_valid, psum_data
     - core_clk
     -
     - 400
     - 160.6
     - 82.8
     - 37.6
   * - fault_flag, irq
     - core_clk
     -
     - 550
     - 109.6
     - 104.5
     - 54.0
   * - scan_in[0] to scan_in[7]
     - core_clk
     - 500
     -
     - 219.9
     - 37.4
     - 10.0
   * - scan_out[0] to scan_out[7]
     - core_clk
     -
     - 500
     - 172.2
     - 121.0
     - 58.5
   * - psel, penable, pwrite, paddr, pwdata
     - pclk
     - 2,250
     -
     - 2,175.3
     - 37.3
     - 14.6
   * - prdata, pready, pslverr
     - pclk
     -
     - 2,250
     - 2,547.7
     - 99.6
     - 48.2
   * - scan_in[8]
     - pclk
     - 500
     -
     - 4,271.6
     - 121.3
     - 71.8
   * - scan_out[8]
     - pclk
     -
     - 500
     - 4,176.4
     - 242.6
     - 139.4

In shift mode both clocks have a period of 10 ns, and every data, APB and scan port gets 500 ps on the SoC's
side. scan_en is held constant by the case analysis of each mode and is timed in neither.

core_rst_n and presetn have no budget. Each must reach the first stage of its synchronizer within 1 ns, which the
constraints bound without a hold check. The paths inside the block have 952.2 ps (core_rst_n) and 952.0 ps
(presetn) of slack against that bound at SS.

Timing through the hand-off views
---------------------------------

Each hand-off Liberty view serves both setup and hold at its own corner. Every output of a view has two
clock-to-output arcs, one from the early clock arrival and one from the late, told apart by their sdf_cond
("early" and "late"). A timer takes the later of the two parallel arcs for setup and the earlier for hold. The
setup and hold checks at the inputs are tabulated with the block's derates, over the slews that the SoC can give
the data and clock pins. The clock-to-output arcs carry no derate, and the SoC's timer derates them. The tile's
views (sge_tile_slow.lib, sge_tile_typical.lib and sge_tile_fast.lib) are built in the same way.

.. list-table:: Hand-off Liberty views of sge_top by check
   :header-rows: 1

   * - File
     - Corner
     - Check
     - Clock-to-output arc used
   * - sge_top_slow.lib
     - SS
     - setup
     - late
   * - sge_top_slow.lib
     - SS
     - hold
     - early
   * - sge_top_typical.lib
     - TT
     - setup
     - late
   * - sge_top_typical.lib
     - TT
     - hold
     - early
   * - sge_top_fast.lib
     - FF
     - setup
     - late
   * - sge_top_fast.lib
     - FF
     - hold
     - early

``make check-top-view`` compares the slow and fast views with the block's netlist and the sign-off's extraction,
port by port, at setup and hold. Both analyses apply the same constraints at the block's pins and the derates
0.95 and 1.05 (0.90 and 1.10 on the SRAMs of the netlist). A view may read a port at most 2 ps better than the
netlist. Every class lies within 0.2 ps of the netlist, as the table below gives. The typical view is built in
the same way and is not compared.

.. list-table:: Slack read through the views less the slack of the netlist (ps, least to greatest, positive where
   the view reads the port better)
   :header-rows: 1

   * - Ports
     - Ports timed, setup / hold
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - inputs on core_clk
     - 203 / 202
     - -0.1 to 0.0
     - -0.2 to 0.0
     - 0.0 to +0.1
     - -0.2 to -0.1
   * - inputs on pclk
     - 31 / 30
     - 0.0 to +0.1
     - -0.2
     - 0.0
     - -0.1
   * - outputs on core_clk
     - 984 / 984
     - -0.2 to -0.1
     - 0.0 to +0.1
     - -0.2
     - +0.1
   * - outputs on pclk
     - 27 / 27
     - -0.2
     - +0.1
     - -0.1
     - 0.0 to +0.1

core_rst_n and presetn have no hold check and are counted at setup only. paddr[0], paddr[1], pwdata[16] to
pwdata[31] and eight prdata bits have no register behind them and no path in either analysis. The resets' 1 ns
bound is not in the views, which time the resets against their clocks.

Resets
======

core_rst_n and presetn are asynchronous and active low. Each is synchronized by a two-flop synchronizer in its
own domain, and a copy of each synchronized reset is taken into the other domain (Manaslu-SGE specification,
Resets). The SoC must keep the rules below.

- Both clocks run while either reset is asserted.
- At power-up both resets are asserted together.
- Each reset, alone or together with the other, is held low for at least 20 ns (four pclk cycles). The largest
  need is 18 ns, for core_rst_n, so 2 ns are margin.
- After power-up either reset may be asserted alone, for the same minimum length, and the two releases need no
  order between them.

After core_rst_n rises, a core-domain APB access or a CTRL start can complete with pslverr for up to 18 ns, and it
is served as usual after that. After presetn rises, pready stays low for two or three pclk edges, and the waiting
access is then served (Manaslu-SGE interface specification, Collisions). A core reset ends a run, which software
must start again. The SRAM contents survive every reset. A fill beat waiting in the buffer when the core reset
asserts is lost, and its word must be written again. The four-state reset simulation of the RTL (Icarus) released
both resets at 22.2 ns and found every control output known after reset, and psum_data and fault_flag at zero.


Scan
====

The block has nine scan chains, each from scan_in[i] to scan_out[i] on the south edge, with scan_en beside them.
Chains 0 to 7 shift on core_clk, and each joins 296 to 298 flops of the top with six tile chains. Chain 8 shifts on
pclk and holds the 85 pclk flops. Tile chains 0 to 2 hold 670 flops and tile chain 3 holds 669.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Top flops
     - Tile chains
     - Flops
     - Stream at scan_out
   * - 0
     - core_clk
     - 298
     - chain 0 of u_tile_0 to u_tile_5
     - 4,318
     - as shifted in
   * - 1
     - core_clk
     - 297
     - chain 0 of u_tile_6 to u_tile_11
     - 4,317
     - inverted
   * - 2
     - core_clk
     - 297
     - chain 1 of u_tile_0 to u_tile_5
     - 4,317
     - inverted
   * - 3
     - core_clk
     - 297
     - chain 1 of u_tile_6 to u_tile_11
     - 4,317
     - inverted
   * - 4
     - core_clk
     - 297
     - chain 2 of u_tile_0 to u_tile_5
     - 4,317
     - inverted
   * - 5
     - core_clk
     - 297
     - chain 2 of u_tile_6 to u_tile_11
     - 4,317
     - inverted
   * - 6
     - core_clk
     - 296
     - chain 3 of u_tile_0 to u_tile_5
     - 4,310
     - as shifted in
   * - 7
     - core_clk
     - 296
     - chain 3 of u_tile_6 to u_tile_11
     - 4,310
     - as shifted in
   * - 8
     - pclk
     - 85
     - none
     - 85
     - inverted

Every scan flop (SDFH) has only an inverted output, so a chain of odd length returns its stream inverted. In shift
mode both clocks run at 100 MHz and in phase, as the shift constraints time them, and scan_en high selects the scan
inputs and opens every clock gate through its test enable. The longest chain takes 4,318 shift cycles, 43.18 us at
100 MHz. In func mode scan_en must be held low. Only the func and shift modes are constrained.

The scan shift simulation of the final netlists of both levels passed a pattern through all nine chains at
100 MHz on this build. It needs the registers' outputs delayed by 100 ps in simulation (see Open items and known
weaknesses).


Supply mesh and IR drop
=======================

The top's mesh is made of M8 straps running east to west and M9 straps running north to south, both 1.9 um wide
with one strap of each net every 5.8 um, 1.0 um from the neighbouring strap of the other net. The top's standard
cells have M1 and M2 rails along their rows and M5 straps (0.12 um wide, a pair every 5.4 um), which also cross the
SRAMs and pick up their M4 supply pins. Via stacks join M5 to M8 with four cut rows in the strips and channels and
eight over the tiles, whose current enters at their own M5 straps. The supply pins of the block are these M9
straps, 68 for VDD and 68 for VSS, running from y = 2.151 um to 267.849 um.

The SoC is assumed to feed the block at bump pads of 16 um on M9, VDD and VSS each on a 50 um grid, with the VSS
grid offset by 25 um in x and in y and the pattern centred on the die. This gives 40 pads a net in eight columns
and five rows. Each pad covers two or three M9 straps of its net (30 pads cover three, 10 cover two), and the
sign-off feeds each covered strap at three points 6 um apart under the pad, 330 points a net, as ideal supplies.

=====  =====  ==========================  ====================
Net    Pads   Pad centres x (um)          Pad centres y (um)
=====  =====  ==========================  ====================
VDD    40     13.191 + 50i, i = 0 to 7    22.5 + 50j, j = 0 to 4
VSS    40     38.191 + 50i, i = 0 to 7    47.5 + 50j, j = 0 to 4
=====  =====  ==========================  ====================

This pattern is an assumption about the SoC, not a figure taken from it (Manaslu-SGE specification, Power grid and
IR drop), and the drop below holds only where the SoC's bumps fall on it. Each of the four copies must therefore be
placed where the SoC's VDD bump grid passes through (13.191, 22.5) um and its VSS grid through (38.191, 47.5) um of
the block's own coordinates.

The static limit of 3% per rail (Manaslu-SGE requirements, Targets) belongs to the engine, from its bump pads
inward, and is divided between the levels because their drops add. The top takes 2.0% (14 mV at 0.70 V) and the
tile 1.0% (7 mV). The drops are judged at full-load power with each SRAM counted at 3 mW, and they are estimates,
because the SRAMs' current rests on that assumed figure and the tiles' current on each tile's own run.

.. list-table:: Static IR drop at full load (estimates)
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
   * - sge_top, from the bumps to the tiles' M5 straps and the top's cells
     - 2.0 % (14 mV)
     - 1.81 % (12.7 mV, at u_tile_9)
     - 1.95 % (13.7 mV, at u_tile_4)
   * - sge_tile, inside a tile
     - 1.0 % (7 mV)
     - 0.33 % (2.33 mV)
     - 0.27 % (1.88 mV)
   * - engine, the sum of both levels
     - 3.0 %
     - 2.14 %
     - 2.22 %

Neither the Manaslu-SGE specification nor its requirements assign a share to the SoC's own grid and package. The
SoC must therefore budget its drop from the supply to the bump pads on top of the engine's 3%. At the workload
power of the top's sign-off (247.31 mW, an estimate) one engine draws about 353 mA at 0.70 V, or about 8.8 mA a
pad of each net.


Power
=====

Standard-cell power comes from the final netlists of both levels with their extracted parasitics, at TT, with
each tile copy driven by its own activity from the testbench's workload, idle and four-tile runs (Manaslu-SGE
specification, Clock gating and power). The simulations have zero delay, so glitch power is not included. The
SRAMs' power comes from the kit's typical-only model and is an estimate, and it does not enter the ratios. The
figures are for one engine.

.. list-table:: Power of one engine at the three loads (mW)
   :header-rows: 1

   * - Load
     - Top cells
     - Tiles
     - Standard cells
     - SRAMs (estimate)
     - Standard cells against the workload
   * - workload
     - 20.620
     - 179.795
     - 200.415
     - 22.576
     - 100 %
   * - idle (weights loaded, no valid input)
     - 1.815
     - 3.514
     - 5.329
     - 22.551
     - 2.66 % (limit 15 %)
   * - four tiles (TILE_EN = 0x4A1, full input rate)
     - 11.961
     - 65.121
     - 77.083
     - 22.610
     - 38.46 % (limit 45 %)

In the workload each tile draws between 14.761 mW and 15.202 mW. The top's sign-off gives 247.31 mW for the
workload with the SRAMs (an estimate), over the run's window from 584.5 ns to 853.5 ns.


SRAM model
==========

The kit's fakeram_256x64 comes with one Liberty view, at typical (0.70 V, 25 C), which the flow and the sign-off
read at every corner. The constraints of both modes therefore derate the SRAM's own cell delays by 10% (0.90 early
and 1.10 late), where every other cell and net has 5%. Every timing figure of a path that starts or ends at an SRAM
pin, the arrivals at the SRAM clock pins, the SRAMs' power and the IR drop are estimates for that reason.

The kit has no layout of the SRAM. The block's GDS holds an empty cell for each of the eight instances, which the
SoC's stream-out must fill with the SRAM's layout, and the sign-off traced the SRAMs by their LEF pins only. The
kit's simulation model ORs a written word into the stored one, and the project's testbench uses a copy corrected to
replace the word (Manaslu-SGE specification, Verification). A simulation of the block in the SoC must use such a
model too.


Open items and known weaknesses
===============================

Both levels pass sign-off under the release bars on the build that these notes describe. The items below are
those of the Manaslu-SGE README.

- The top's static drop on VSS is 1.95 % against 2.0 %, with 0.3 mV to spare. It holds only for the assumed
  bump pattern (see Supply mesh and IR drop).
- Flat hold of the top is +6.1 ps at FF and +7.8 ps at SS, and from the tiles to the top +15.0 ps at FF.
- The skew pass of the top's ECO repairs hold on placement estimates, which read hold worse than the
  extracted route, and added 280 hold buffers on this build. They cost area and leakage, not timing. The
  last pass of the ECO repairs on the skew pass's extraction and added 18.
- One mutant survives the top's mutation run (check_enable of u_tile_0.u_bank_1 stuck at load_en). A formal
  proof shows that it cannot be observed, under the assumptions listed in the Manaslu-SGE design review.
- The scan shift of the top's final netlist passes only once the simulation gives the registers' outputs 100 ps.
  With the models' zero delay, a chain loses a bit in a delta-cycle race, so a gate-level shift simulation in the
  SoC needs the same delay.


Sources of the figures
======================

The figures come from the release build of release 1.0.1: a fresh clone of commit 489a841 with an empty build
folder, on which both levels passed sign-off under the release bars (the Manaslu-SGE run record Release 1.0.1).
Its layout is that of the build of commit ff50e4a, which has the same design and flow files, and
scripts/integration_figures.sh gave the same figures on both builds. Their top differs from that of the earlier
build of commit ec484cc in its last stage, the ECO, and the tile is the same. Most clock and port figures moved
by less than 2.5 ps. The latest register behind wfill_valid now arrives at 439.1 ps at SS, where it arrived at
469.6 ps, and in this build the ECO's skew pass moved u_loader.sram_ce[3]_reg, which wfill_valid reaches, onto
an earlier clock net (build/sge_top/eco_skew.log). The hold slack at SS of act_valid and act_data went from
31.5 to 24.9 ps. Neither change was traced further. The build folder's paths are written build/ below.

- The outline, macros, pins, clock arrivals and port slacks are written by scripts/integration_figures.sh to
  build/integration/figures.txt. The outline, macros and pins come from build/sge_top/final.odb and the abstract
  build/handoff/sge_top/sge_top.lef.
- The clock arrivals and port slacks were read with OpenSTA in OpenROAD, one corner a session, on
  build/sge_top/final.v with build/handoff/sge_top/sge_top.spef (the sign-off's extraction), the tile's views
  build/sge_top/views/sge_tile_slow.lib, sge_tile_typical.lib and sge_tile_fast.lib, the kit's
  fakeram_256x64.lib and constraints/sge_top.func.sdc. The registers are those of all_registers without the
  macros, and the registers of a port group are the ends of the timing paths from or to its ports. The means and
  the port registers' offsets equal those of the clocks check of the top's sign-off, and the clock-pin slew is
  that check's. The tiles' clock tree paths come from the tile's views, and those of the hand-off Liberty from
  build/handoff/sge_top/sge_top_slow.lib, sge_top_typical.lib and sge_top_fast.lib. The standalone figures
  were read with OpenSTA's own binary on the same inputs at SS, on the build of commit ec484cc, and not read
  again on this build.
- The comparison of the hand-off Liberty with the netlist comes from ``make check-top-view``
  (scripts/check_top_view.sh, build/top_view_check/report.txt).
- The port budgets come from constraints/sge_top.func.sdc, constraints/sge_top.shift.sdc,
  signoff/sge_top.limits.toml and signoff/sge_top.toml.
- The reset rules come from the Manaslu-SGE specification, Resets, and the reset figures from
  scripts/four_state.sh on the RTL.
- The scan chains come from build/sge_top/reports/scan.chains.rpt and build/sge_tile/reports/scan.chains.rpt, and
  the shift result from ``scripts/scan_shift.sh sge_top`` on this build.
- The supply mesh comes from flow/sge_top/pdn.tcl and the LEF abstract, and the bump pattern from
  signoff/sge_top.sources.toml, which scripts/bump_sources.tcl writes.
- The IR drops come from the ir checks of the top's and the tile's sign-off runs, with the mesh's history in the run
  record Top supply mesh, static drop comparison.
- The power comes from ``scripts/power_ratios.sh`` (build/power/ratios.rpt) and the power check of the top's
  sign-off. The supply current is that power divided by 0.70 V and by the 40 pads of a net.
- The open items come from the Manaslu-SGE README, Open items and known weaknesses, and the run record Release
  1.0.1. The hold buffers are counted in the ECO's logs, build/sge_top/eco_skew.log and
  eco_slew.log.
