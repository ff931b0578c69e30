First full pass of sge_top
==========================

The top was routed from the CUGR global route (sge_top_global_route.rst) with 8 threads. Detailed
routing took 32 minutes and ended with no violations. Extracted, the routed top read +13.7 ps of setup
at SS and -10.7 ps of hold at FF. The nets that the clock stage had made under the names of their
driving buffers were read from the SPEF as pins of those buffers (552 STA-1652 warnings), so they were
renamed in flow/sge_top/clock.tcl and the top was rebuilt from the clock tree, with the same figures.

ECO
---

CUGR's incremental pass crashed after an edit, so each ECO pass edits the database with its extracted
parasitics in one session and routes it in another (flow/sge_top/eco.tcl, eco_route.tcl). The
detailed router keeps the wires of the nets that the edits left alone, and each routing session took
about 40 minutes, most of it in the first two iterations over the whole die.

The first ECO, hold repair alone, inserted 43 buffers and left +13.0 ps of setup and +0.8 ps of hold.
Sign-off's layout and timing checks on it found (build of commit 5fec5a4)::

   fail slew/func/SS: 7 pins over; worst place11069/Y 0.3715 ns (at most 0.32)
   fail setup/func/SS: -0.000552 ns (at least 0), wfill_valid to u_loader.sram_ce[2]_reg/D
   fail output_hold/func/FF: -0.007389 ns (at least 0), u_output.g_tile[8].lanes[21]_reg/QN to psum_data[661]
   fail port_skew/func/SS/core_clk: 0.13389 ns (at most 0.05), u_output.g_tile[8].lanes[21]_reg/CLK at 0.3556, mean 0.4895
   fail slew/func/TT: 109.49 ps (at most 60), u_core_reset_sync.meta_reg/CLK; 7 of 2460 pins over
   fail drop/VDD: 3.9299 % (at most 2), 27.5 mV at u_tile_9 (176.736, 46.44)
   fail drop/VSS: 3.4561 % (at most 2), 24.2 mV at u_sram_5.u_ram (12.68, 159.84)

The early registers sit behind the clock gates of tile 8's output lanes (80 registers, 97 to 134 ps
early) and on nets between clock buffers, where the tree builder hung single registers (up to 119 ps
early, and the 109 ps slews). The ECO now has a clock pass that puts buffers ahead of each clock gate
whose registers are all early, and ahead of other early registers grouped by net, one buffer a round,
until each group lies within 25 ps of the registers' mean at SS::

   [INFO FLW-0009] round 0: 20 groups early, registers' mean 489.7 ps
   [INFO FLW-0009] round 7: 0 groups early, registers' mean 493.9 ps
   [INFO FLW-0008] 45 clock buffers ahead of early registers in 7 rounds

It then repairs slew (7 violations), hold (232 buffers) and setup. The new clock buffers' routed wires
were not in that session's parasitics, and after routing hold read -20.8 ps at FF, on scan and load
paths into the registers that had been delayed. A hold pass on the routed clock pass follows.

The static IR drop is over its limit at the macros. Average drop was 5.9 mV (0.85 %) against 27.5 mV
at the worst node, a tile's supply pin. The cause was not analysed; candidates are the stacks from M8
to the tiles' M5 straps (four cut rows each) and the SRAMs' M4-to-M5 connection.

The hold pass inserted 23 buffers, swapped two cells' Vt and left +12.3 ps of setup at SS and +3.3 ps
of hold at FF in the flow's session.

Sign-off of the final top
-------------------------

Sign-off ran on the build of commit f890571 (``signoff run signoff/sge_top.toml`` with all checks but
lock, design, coverage, mutants, size and drc, which ran on the clock pass's database of the same
files and passed (the DRC deck took 56 minutes); ``-j 6``, build/signoff_runs/top_final)::

   fail setup/func/SS: -0.002072 ns (at least 0), wfill_valid to u_loader.sram_ce[2]_reg/D
   fail slew/func/SS: 6 pins over; worst place10117/Y 0.3612 ns (at most 0.32)
   fail slew/func/TT: 74.206 ps (at most 60), u_output.g_tile[8].lanes[0]_reg/CLK; 5 of 2460 pins over
   fail opens: 1 of 18377 signal nets open: net233 (_04996_/Y on M1 at 131.366 179.784 um does not reach place11036/A)
   fail drop/VDD: 3.93 % (at most 2), 27.5 mV at u_tile_9 (176.736, 46.44)
   fail drop/VSS: 3.4581 % (at most 2), 24.2 mV at u_sram_5.u_ram (12.68, 159.84)
   figures: die_area_um2=1.0837e+05 core_area_um2=1.0549e+05 cell_area_um2=2165.8 wire_length_um=6.4519e+05
            power_mw=246.87 setup_slack_ns=-0.002072 hold_slack_ns=0.000781

Hold, port skew, crossings, equivalence with the synthesized netlist and the RTL, the bench (384 MAC
per cycle), constraints, exceptions and the SDC checks pass. Coverage and mutants passed on the clock
pass's database. The open net comes from the clock pass: repair_design resized a cell whose net kept
its connections, and the ECO routes again only nets whose connections changed. The ECO must also
route again the nets of every resized cell. The 74 ps clock slews sit behind the clock pass's BUFx4
buffers ahead of tile 8's lane clock gates, which need a stronger buffer. The setup miss is an input
path that the flow's own session reads 14 ps better, and the six slews over 320 ps are on repair
buffers that the ECO's repair_design did not act on. None of these was run again.

The gate-level bench fails from random starts: the tile's bank_reuse assertion is armed by the tile's
rst_n, which comes from a register of the top's reset synchronizer that starts at a random value, and
it fires at the first core edge. The RTL stays frozen for this session, so the assertion was not
changed.

Other checks on the final netlists
----------------------------------

Flat timing (scripts/flat_timing.sh, both levels with their extracted parasitics)::

   mode   corner check   worst ps      tns ps top>tile ps tile>top ps tile>tile ps  in tile ps
   func   slow  setup       -2.0        -2.0       263.8       350.6        499.7        16.5
   func   fast  hold         0.8         0.0         7.8        24.7         92.1         6.6

The worst boundary path has 7.8 ps of hold from the top into a tile. The script also failed on 18
unread inputs, which it counts as unannotated drivers, and on the open net.

The tile's scan shift passed on its final netlist (4 chains of 669 and 670 flops at 100 MHz). The top's
scan shift ran for 94 minutes on the first ECO's netlist and failed on chain 6 (259 of 520 bits wrong
at scan_out[6], which an off-by-one shift would give); the other eight chains passed. The cause was not
found, and the final netlist was not simulated.
