=============================
Release 1.1: first-fault ECO
=============================

Release 1.1 adds FIRST_FAULT to the top as a functional ECO on the frozen final database of release 1.0.1.
Release 1.1 is not built end to end by one make yet, and it has no release run; the ECO's top of the ninth
layout passes its sign-off. The first section covers the ninth layout of the present patch, the one with the
present ECO flow, made on 2026-12-29 on a new rebuild of the frozen top. The second covers the seventh and eighth layouts, made on 2026-12-28 on the rebuild of the frozen top that the sixth
and fifth sections cover (make on a fresh machine, the release 1.0.1 flow unchanged). The later sections cover
the first runs, made on 2026-12-27 on the build of the release run of 489a841 with the first patch.

Ninth layout: the clock buffer at its sinks' centre
===================================================

The eighth layout (next section), whose flow is that of commit 20d0140, failed the sign-off's clocks check:
slew/func/TT and slew/shift/TT read 64.495 ps against 60 at u_core_regs.record_tile[2]_reg/CLK, 10 of 2,539 pins
over. A make signoff of 20d0140 on a clean checkout fails on the same two items. Its new clock buffer stood under
its input net's M5 wire at the west edge of its 39 sinks (17.50 252.88 um), so that its branch was short. Three more runs on the eighth layout's rebuild kept the buffer near the wire, each read at TT
on the ECO's own extraction and withdrawn:

==========================================  ===================================================================
Run                                         Seen
==========================================  ===================================================================
a non-default rule of twice the width on    the router took M2 and M3 for the net: 82.9 ps
M4 to M7 for the buffer's output net
a second BUFx8 for the 7 sinks over 8 um    repair needed 27 hold buffers, so cells_added exceeds its goal of
from the buffer                             760; stopped after repair
the buffer halfway to its sinks' centre     15 hold buffers, 66.5 ps at the record registers (the slew rises
(18.41 254.34 um)                           to about 58 ps beyond about 4.4 um of route from the buffer); views
                                            141 arcs over 2 ps, prdata (131) and pready (10) alone
==========================================  ===================================================================

The flow now places the buffer at its sinks' centre (flow/sge_top_eco1/place.tcl), as the sixth layout did, and
keeps the eighth layout's protection of port nets. The frozen top was built again on a fresh machine on
2026-12-29 (make build/sge_top/final.gds signoff-tile, the release 1.0.1 flow unchanged): 2 h 18 min to the top's
GDS, the top's detailed route 32.0 min and its ECO passes 78.9 min, and the tile's sign-off beside it gave SIGNOFF
PASS (28 passed). make check-views-eco1 then made the ECO, its views and the comparison in 22 minutes.

Figures of the ninth layout, from the stage reports:

====================================  ==========================================================
Figure                                Value
====================================  ==========================================================
released pins moved to new cones      52
new registers and clock gates         87
new gates of the copied cones         433
tap buffers                           189
clock leaf buffers                    1 (BUFx12 on net14120 for 39 sinks, at 22.15 252.88 um, the
                                      sinks' centre); its branch leaves the net's M5 wire at
                                      17.484 250.425 um
scan enable buffers                   2 (BUFx12f for 84 enables, BUFx4f for 2); one enable joins
                                      net14068 itself
repair                                32 slew buffers in 11 nets, 16 hold buffers
protection                            8 places where new cells' metal met protected wires, cleared in
                                      one round; 10,736 routing obstructions beside 5,037 held
                                      protected nets; branches on net14120 (M5), _00004_ (pready, M6)
                                      and _01105_ (prdata[12], M4)
nets routed                           1,026 and 3 branches (29 unprotected held nets that cross new
                                      cells among them), 18,120 held as fixed metal, 202 emptied nets
                                      removed; detailed route 8.9 min with 15 threads, 0 violations
mend                                  2 rounds: 17 markers, then 7, then 0
extraction                            1,029 of 1,029 routed and branched nets joined
                                      (scripts/spef_connected.py)
====================================  ==========================================================

After repair the placement estimates read setup +17.8 ps at SS and hold +6.0 ps at FF. The ECO's own extraction
of the route read setup +63.5 ps at SS and hold +4.7 ps at FF.

signoff run of sge_top_eco1 on the ninth layout (signoff 1.6d, --record, in the main checkout with the flow of
commit 78bb7a3, the tile's own run of the same build present): SIGNOFF PASS, 30 passed; antenna, rebuilt, faults
and record not applicable.

=============================  ===================================================================
Check                          Figure
=============================  ===================================================================
clocks                         16 of 16; clock-pin slew at TT 50.548 ps (at most 60) at
                               u_output.g_tag[0].set_tag[1]_reg/CLK, 0 of 2,539 pins over
slack                          36 of 36; setup +50.7 ps (SS), hold +3.3 ps (FF) and +8.0 ps (SS)
frozen, goals                  7 and 7; 760 cells added, 202 removed, 0 resized, 0 moved, 1,229
                               nets rerouted (goals 760, 220, 0, 0 and 1,250)
routing, drc, lvs              6, 3 and 7 items; router 0, deck 0 violations (drc 29.2 min)
electrical                     13 of 13
bench, gatesim                 16 of 16, 24 of 24 on the ECO's netlist
coverage, mutants              100 % of lines and branches; 100 % of mutants, 95 % of control
ir, power                      1.95 % drop; 247.49 mW at TT with the tiles
levels                         1 of 1
=============================  ===================================================================

The released top's sign-off on the same build (signoff run signoff/sge_top.toml, not recorded) gave SIGNOFF PASS,
30 passed.

The own checks that make signoff runs after the sign-off were then run on the same build by one make of their
targets (make -k -j4, 2026-12-29 17:49 to 18:18 UTC), and each passed: four-state, four-state-eco1,
scan-shift-tile (1.8 min), scan-shift-eco1 (28.4 min, every chain of the top), flat-timing-eco1 (24.8 min),
power-ratios-eco1, check-floorplan-eco1, check-slvt-eco1, check-handoff-eco1, check-top-view-eco1,
check-view-cases-eco1 (every broken view fails), check-cases (every broken copy fails) and fault-demo-eco1 on
the patched RTL, its synthesis and the ECO's final netlist. The ECO's views were written again in that make from
the same final database, and the comparison with release 1.0.1 read the same 224 arcs on them. No make signoff
of the whole was run.

The top's views of this layout against release 1.0.1 (make check-views-eco1) fail on 224 arcs, against 173 on the
eighth layout. The APB inputs stay within their budgets. The arcs over 2 ps, largest at the slow corner:

==============  =======  ===========  ==================================================================
Port            Arcs     Largest      Cause
==============  =======  ===========  ==================================================================
prdata          155      +7.5 ps      the read data registers' output nets gain a tap of the new read
                                      path or lose a swept gate's pin (prdata[3] -5.3 ps)
pready          10       +4.2 ps      the ready register's output net gains a tap
scan_out[7]     12       +3.4 ps      the clock leaves of these ports' registers hang on net14120, the
scan_in[7]      10       +3.0 ps      new buffer's input net, which keeps its wire and gains the
irq             8        +2.6 ps      BUFx12's pin (1.25 fF) and a branch to the sinks' centre (in the
psum_valid      8        +2.6 ps      views' parasitics, 18.91 fF of wire against 17.59); the leaves'
wfill_valid     5        +2.6 ps      input slew grows with that load
act_valid       6        +2.5 ps
act_ready       6        +2.4 ps
fault_flag[0]   4        +2.2 ps
==============  =======  ===========  ==================================================================

The eighth layout's shorter branch kept all but prdata, pready and scan_out[7] within 2 ps and missed the clock
slew limit; no place of the buffer that was laid out met both.

Eighth layout: protected port nets
==================================

The sixth layout met the clock-pin slew limit and left no corner-spacing marker, but its views moved 327 port
arcs by more than 2 ps against release 1.0.1 (make check-views-eco1), where the fifth had moved 271. The arcs were
traced in the timer, path by path, on both releases' final databases with the parasitics of their views
(report_checks -unconstrained -format full_clock_expanded, slow corner). Three causes, not the one the sixth
layout's record gave for all of them:

==========================  ===========================================================================
Ports                       Cause, as the paths show it
==========================  ===========================================================================
irq, psum_valid, scan_out,  the leaf buffers under net14120, the input net of the new leaf buffer, read
act_ready, wfill_ready,     +5 to +10 ps at an unchanged load: that net (12 leaves and an SRAM's clock
act_valid, scan_in          buffer, 91 port registers) gained the new buffer's pin and was routed again
                            (28.3 to 31.9 fF), and the slew at its leaves grew
fault_flag[4]               the flag's held net net233 read 21.9 fF against 16.1: a new repair wire
                            (net17760, from wire17766 to wire17765) ran beside it for 10.1 fF of
                            coupling, between net233 and the held net that had coupled 4.0 fF to it
prdata, pready              their registers' output nets gain a tap of the new read path or lose a swept
                            gate's pin, and four pclk leaves of those registers were routed again for
                            crossing new cells
==========================  ===========================================================================

The flow now protects the nets that carry port timing: both clock trees and the nets on port paths, the APB
inputs aside (5,055 nets with a wire; flow/sge_top_eco1/protect.tcl, and the specification's First-fault ECO).
New cells move off their metal, a protected net that gains pins keeps its wire and gets a routed branch, and the
routes keep a track free beside them. Each change was laid out and read:

==========================================  ===================================================================
Run                                         Seen
==========================================  ===================================================================
protection, with the new clock buffer      the place stage's blockages cleared 8 meetings of new cells' metal
among its sinks (seventh layout)            with protected wires in one round, and no protected net was routed
                                            again for crossing; three nets got a branch (net14120, and the
                                            taps on pready's and prdata[12]'s registers). Route 9.5 min with
                                            14 threads, 0 violations; mend 17, 2, 2, 0 markers; the extraction
                                            joined all 1,029 routed and branched nets. Views: 214 arcs over
                                            2 ps; fault_flag +2.1 (from +20.3), irq +2.4, psum_valid +2.7,
                                            scan_out +3.2, prdata +8.7, pready +5.5. net14120 read 30.6 fF
                                            (+2.35: the buffer's 1.25 fF pin and a 4.3 um branch), and the
                                            leaves moved in proportion, most on the west spur that the branch
                                            shares (leaf 14, scan_out[7])
the new clock buffer under its input net's  the point nearest the driver within 12 um of the sinks is the
wire, at the segment nearest the driver     trunk's junction, 10 um south of the sinks; repair then needed 20
                                            hold buffers instead of 16 (cells_added 764 against the goal of
                                            760), so the run was stopped after repair
the same within 6 um of the sinks           15 hold buffers. The route's session then held 6 end-of-line
                                            keep-out markers between the tap and its net's held wire across
                                            the 48 nm gap (twice the spacing), which exist only in the
                                            session, and ran 48 iterations against them; it was stopped
the gap made twice the layer's pitch        route 8.0 min with 14 threads, 0 violations in 12 iterations; the
(eighth layout)                             layout below
==========================================  ===================================================================

Figures of the eighth layout, from the stage reports:

====================================  ==========================================================
Figure                                Value
====================================  ==========================================================
released pins moved to new cones      52
new registers and clock gates         87 (54 tag flops, 13 record, 12 of the flags' copy, 8 gates)
new gates of the copied cones         433
tap buffers                           189
clock leaf buffers                    1 (BUFx12 on net14120 for 39 sinks, at 17.50 252.88 um under
                                      that net's M5 wire)
scan enable buffers                   2 (BUFx12f for 84 enables, BUFx4f for 2); one enable joins
                                      net14068 itself
repair                                32 slew buffers in 11 nets, 15 hold buffers, 5 new cells resized
scan                                  one string of 79 flops in chain 7 (296 to 375 top flops)
protection                            8 places where new cells' metal met protected wires, cleared in
                                      one round; 10,736 routing obstructions beside 5,037 held
                                      protected nets; branches on net14120 (tap on M5), _00004_
                                      (pready, M6) and _01105_ (prdata[12], M4)
nets routed                           1,025 and 3 branches (29 unprotected held nets that cross new
                                      cells among them), 18,120 held as fixed metal, 202 emptied nets
                                      removed; detailed route 8.0 min with 14 threads, 0 violations
mend                                  4 rounds: 18 markers, then 3, 4, 1 and 0
extraction                            1,028 of 1,028 routed and branched nets joined
                                      (scripts/spef_connected.py)
====================================  ==========================================================

After repair the placement estimates read setup +17.6 ps at SS and hold +5.9 ps at FF. The ECO's own extraction
of the route read setup +62.9 ps at SS and hold +1.8 ps at FF.

signoff run of sge_top_eco1 on the eighth layout (signoff 1.6d, --record, in the main checkout): SIGNOFF FAIL
on clocks alone. slew/func/TT and slew/shift/TT read 64.495 ps against 60 at u_core_regs.record_tile[2]_reg/CLK,
10 of 2,539 clock pins over, all of them new record and tag registers on the new buffer's net. Every other check
passed: slack (setup +50.2 ps, hold +1.8 ps), electrical, routing, drc, lvs, frozen and goals, bench, gatesim,
coverage, mutants, IR and power (247.49 mW). The buffer's output slew was 40.7 ps; it stood at the west edge of its
group, under its input net's wire, and the registers at the group's far side hang behind the longest run of its
output route. A make signoff of commit 20d0140, whose
flow made this layout, fails on the same two items.

The top's views of this layout against release 1.0.1 (make check-views-eco1) fail on 173 arcs, against 327 on
the sixth layout and 271 on the fifth. Every port but prdata, pready and scan_out[7] stays within 2 ps: fault_flag
+1.2 ps, irq +1.5, psum_valid +1.7, act_valid +1.5, act_ready +1.5, scan_in +1.8, wfill_valid +1.6, pclk +0.6.
The APB inputs stay within their budgets. The arcs over 2 ps:

==============  =======  ===========  ==================================================================
Port            Arcs     Largest      Cause
==============  =======  ===========  ==================================================================
prdata          161      +5.8 ps      the read data registers' output nets (SDFHx1) gain a tap of the
                                      new read path or lose a swept gate's pin: prdata[12] +0.81 fF,
                                      prdata[28] (which drives prdata[17] and six more) +0.54 fF,
                                      prdata[3] -0.49 fF; prdata[3], [2] and [16] move by -3.8 to -4.7
pready          10       +4.2 ps      the ready register's output net gains a tap
scan_out[7]     2        +2.1 ps      leaf 14 shares net14120's west spur with the new clock buffer's
                                      branch; net14120 keeps its route and gains 1.25 fF of pin and a
                                      branch (slow corner, late arc; 1.9 ps at the typical corner)
==============  =======  ===========  ==================================================================

A clock buffer nearer the net's driver would spare leaf 14 but, on the run above, costs hold buffers beyond the
goal of cells_added. The register taps are the patch's read path; the tap buffers stand at the registers' pins.

Sixth layout
============

The fifth layout (next section) missed the clock-pin slew limit on the new leaf buffer and had 19
corner-spacing markers between routed and held nets. The ECO flow changed in four ways, each laid out and read
before the next:

==========================================  ===================================================================
Change                                      Seen
==========================================  ===================================================================
a BUFx12 for a clock group of more than     the BUFx8 of the fifth layout read 61.05 ps at TT with the
24 sinks                                    sign-off's parasitics; a BUFx12 in its place read 50.0 ps (BUFx10
                                            53.5, BUFx12f 48.2) for 0.37 fF more on the leaf's input net
a mend stage after the splice               drt::check_drc finds no corner marker against a special net (the
                                            marker at 385.299 225.005 um goes when the held net is made
                                            special), so the router never sees them. The mend took the
                                            spliced design from 17 markers to 3, 2 and 0 in three rounds.
                                            Sign-off of that layout: clocks, routing and drc passed, but
                                            electrical failed (13 SE pins of net14069 at up to 331.9 ps at FF
                                            against 320 ps; 213.8 ps on the fifth layout) and goals failed
                                            (cells_added 761: one hold buffer more, on the scan path from
                                            u_output.g_tag[0].set_tag[2]_reg to g_tag[4].set_tag[1]_reg)
the top's own global router and layer       FastRoute with no adjustment guided net14069 over 137 um of M2, 86
adjustments (CUGR, M2 to M5 at 0.25)        of M3 and 4 of M4; CUGR guides it over M3 to M7. A single new
for the route and the mend, and a single    scan enable now joins its net without a buffer. The mend then did
new scan enable on its net                  not settle (20, 6, 10 and 7 markers, a fourth round held at 3
                                            router violations for 60 iterations) and was stopped
one net of each marker routed again (the    20 markers, then 3, then 0 in two rounds (the second round ended
ECO's, or of two the one with fewer         at one router violation against its own obstruction, which the
pins), under the obstructions of its own    design does not keep); the layout below
markers only
==========================================  ===================================================================

Figures of the sixth layout, from the stage reports and the sign-off's frozen check:

====================================  ==========================================================
Figure                                Value
====================================  ==========================================================
released pins moved to new cones      52
new registers and clock gates         87 (54 tag flops, 13 record, 12 of the flags' copy, 8 gates)
new gates of the copied cones         433
tap buffers                           189
clock leaf buffers                    1 (BUFx12 beside leaf 15, 39 sinks, at most 7.8 um away)
scan enable buffers                   2 (BUFx12f for 84 enables, BUFx4f for 2); one enable joins
                                      net14068 itself
repair                                32 slew buffers in 11 nets, 16 hold buffers, 5 new cells resized
scan                                  one string of 79 flops in chain 7 (296 to 375 top flops)
nets routed                           1,040 (40 held nets that cross new cells among them), 18,109
                                      held as fixed metal, 202 emptied nets removed; route 18.0 min
                                      with 7 threads beside a sign-off run, 0 violations
mend                                  2 rounds (17 nets, then 2), 20 markers, then 3, then 0
cells_added, cells_removed            760, 202
cells_moved, nets_rerouted            0, 1,237
====================================  ==========================================================

After repair the placement estimates read setup +17.8 ps at SS and hold +6.0 ps at FF. The ECO's own extraction
of the route read setup +65.1 ps at SS and hold +2.4 ps at FF.

signoff run signoff/sge_top_eco1.toml on the sixth layout (signoff 1.6d, with --record, which renewed the ECO's
rows of runs/signoff.csv; in a second checkout of the same commit, where the lock check does not apply) gave:

=============================  ==========  ===============================================================
Check                          Result      Detail
=============================  ==========  ===============================================================
equiv, rtl                     PASS        the ECO's netlist against the patched synthesis and RTL
slack, corners, constrained    PASS        setup +51.7 ps, hold +2.7 ps (the run's figures)
bench, gatesim                 PASS        16 runs on the RTL, 24 on the ECO's netlist
coverage, mutants              PASS        100 % of lines and branches; 100 % of mutants, 95 % of control
crossings, structure, sdc      PASS
frozen, goals                  PASS        cells_added 760, cells_removed 202, cells_moved 0,
                                           cells_resized 0, nets_rerouted 1,237
placement, grid, ir, power     PASS        power 247.49 mW with each tile at its own run's 14.94 mW (the
                                           fifth layout's 68.3 mW was read with no tile run to count)
lvs, electrical, levels        PASS
clocks                         FAIL        only because the pending rows slew/func/TT and slew/shift/TT had
                                           nothing under them; every item passed
routing                        FAIL        only because the pending corner-spacing rows had nothing under
                                           them; every item passed
drc                            FAIL        only because the pending rows M2.S.6 and M3.S.6 had nothing
                                           under them; every item passed
=============================  ==========  ===============================================================

Those six pending rows were then removed. The top's views of this layout against release 1.0.1 (make
check-views-eco1) fail on 327 arcs: fault_flag[4] moves by up to +20.3 ps, prdata by +10.8 ps, psum_valid by
+10.1 ps, scan_out by +10.0 ps, irq by +9.6 ps, wfill_valid by +9.2 ps, scan_in by +8.6 ps, act_valid by +7.0 ps
(hold) and -3.1 ps (setup), act_ready by +6.8 ps and pready by +6.3 ps. The flag port nets and the acceptance net
gain no pin, as on the fifth layout; the moves follow the clock, since the new leaf buffer's parent net is routed
again and feeds leaves of port registers, and that net's route now comes from CUGR (the mend layout with
FastRoute kept fault_flag at -18.0 ps and act_valid at -13.8 ps, on 295 arcs).

Fifth layout
============

The patch changed in two ways after the first runs. OVERFLOW of FIRST_FAULT is now cleared by a write of 1 to
its own bit, because a clear of VALID also cleared an OVERFLOW that a fault had set after software's read, and
the fault was lost (a new case in test=first_fault fails on the first patch at 2785.6 ns, FIRST_FAULT read
00000630). The record also takes its flags from a copy of the A2 flag registers, and tag stage 0 is ungated, so
that neither the fault_flag port nets nor the acceptance net on act_valid's path gains a load.

The ECO was run six times on this patch. Each run was read and stopped, or changed, for the cause found:

==========================================  ===================================================================
Run                                         Seen, and the change for the next run
==========================================  ===================================================================
new clock sinks only under parent nets      5 leaves qualify, 101 to 161 um from the new sinks, so the rule
that reach no port register                 was withdrawn before repair (its scan_en slew filter too: every
                                            scan_en net reads at most 65.9 ps at SS in the released layout)
registers take all their neighbours, as    the flags' copy stood halfway to the tiles, took two more clock
in the first runs                           buffers and four scan strings, and repair stopped (RSZ-3006) on a
                                            scan net to a held anchor 83 to 88 um away
every register follows its loads            one string, one clock buffer; the route stood at 700 to 1,000
                                            violations from its 3rd to its 24th iteration and was stopped
the top's padding of one site added         the same, stopped after 15 iterations at about 600
only the flags' copy follows its loads      a two-iteration route put 677 markers in the north-west corner,
                                            630 of them on the 162 nets that the sweep had emptied, which kept
                                            their released wires under the new cells
emptied nets' wires removed before the      route 8.6 min, 0 violations; sign-off: electrical 85 pins over
route (fourth layout)                       320 ps at SS on the net of one BUFx4f that drives 84 enables
                                            (385.1 ps), 14 corner-spacing markers
a BUFx12f for more than 24 enables          route 16.1 min (beside that sign-off), 0 violations (below)
(fifth layout)
==========================================  ===================================================================

Figures of the fifth layout, from the stage reports and the sign-off's frozen check:

====================================  ==========================================================
Figure                                Value
====================================  ==========================================================
released pins moved to new cones      52
new registers and clock gates         87 (54 tag flops, 13 record, 12 of the flags' copy, 8 gates)
new gates of the copied cones         433
tap buffers                           189
clock leaf buffers                    1 (BUFx8 beside leaf 15, 39 sinks, at most 7.8 um away)
scan enable buffers                   3 (BUFx12f for 84 enables, BUFx4f for 2 and for 1)
repair                                32 slew buffers in 11 nets, 15 hold buffers, 5 new cells resized
scan                                  one string of 79 flops in chain 7 (296 to 375 top flops)
nets routed                           1,040 (40 held nets that cross new cells among them), 18,109
                                      held as fixed metal, 202 emptied nets' wires removed
cells_added, cells_removed            760, 202
cells_moved, nets_rerouted            0, 1,241
====================================  ==========================================================

After repair the placement estimates read setup +18.0 ps at SS and hold +5.9 ps at FF. The ECO's own extraction
of the route read setup +77.0 ps at SS and hold -0.4 ps at FF (act_valid to u_input.a0_valid_reg). The sign-off's
slack check, on its own extraction, passed.

signoff run signoff/sge_top_eco1.toml on the fifth layout (signoff 1.6d, with --record, which wrote the ECO's
first rows of runs/signoff.csv) gave:

=============================  ==========  ===============================================================
Check                          Result      Detail
=============================  ==========  ===============================================================
equiv, rtl                     PASS        the ECO's netlist against the patched synthesis and RTL
slack, corners, constrained    PASS        setup +57.6 ps, hold +5.6 ps (the run's figures)
bench, gatesim                 PASS        16 runs on the RTL, 24 on the ECO's netlist
coverage, mutants              PASS        403 of 403 lines, 147 of 147 branches; 30 of 30, 19 of 20
crossings, structure, sdc      PASS
frozen, goals                  PASS        cells_added 760, cells_removed 202, cells_moved 0,
                                           cells_resized 0, nets_rerouted 1,241
placement, grid, ir, power     PASS        power 68.3 mW
lvs                            PASS        no short, no open
electrical                     FAIL        only because the old pending row had nothing under it; every
                                           item passed
clocks                         FAIL        6 clock pins at up to 61.05 ps against 60 ps at TT, worst
                                           u_core_regs.record_tile[2]_reg/CLK (both modes)
routing                        OPEN        3 corner-spacing markers on M2 and 16 on M3
drc                            FAIL        rule M2.S.6 (3) and M3.S.6 (15 in the deck's 222 windows), the
                                           same markers
levels                         FAIL        no tile run had judged this GDS when the run began; the tile's
                                           own run (SIGNOFF PASS, 27 checks, lock not applicable in that
                                           checkout) ended during it, and levels alone then passed
=============================  ==========  ===============================================================

signoff/pending now keys each open item on its own item name (routing rules/Corner_Spacing/M2 and M3, drc
rule/M2.S.6 and M3.S.6, clocks slew/func/TT and slew/shift/TT), so that any other failure of those checks reads
FAIL.

The corner-spacing markers lie between a routed net and a held one (for example _00226_ and tile_fault[3] at
385.299 225.005 um, _01239_ and net9928 at 15.867 241.099 um), all but two in the north-west corner where the new
cells gather. The route holds every unchanged net as special wiring, and the router keeps its own wires clear of
those shapes by the spacing rules but not by the corner rule, so the markers appear only once the held nets are
regular nets again. The clock slew miss is on the new leaf buffer's net, which carries the 39 new ungated sinks.

The top's views of this layout against release 1.0.1 (scripts/compare_views.py on them, as make check-views-eco1
does) fail on 271 arcs, against 388 on the first layout. irq now stays within 2 ps. fault_flag moves by up to
-18.0 ps (against -42.7 ps), act_valid by -13.5 ps, act_ready by +8.8 ps, wfill_ready and scan_out by +13.7 ps,
prdata by +10.3 ps and pready by +13.2 ps. The APB inputs stay within their budgets. The flag port nets gain no
pin now, so the remaining moves follow the clock: the new leaf buffer's parent net is routed again, and it also
feeds the leaves of port registers. prdata and pready keep their feedback in the changed cone.


First patch
===========

The patch (eco/first_fault.patch) changes sge_apb (offset 0x028 decoded as a core-domain register),
sge_core_regs (the record and its read), sge_output (the nine-stage set and bank tag line) and sge_top, and adds
the model's record and the testbench's cases. Synthesized with the released script, the patched top has 7,589
logic cells against 7,392.

scripts/eco_cones.py proved 10,595 sinks of both syntheses against each other with Yosys (equiv_simple) and
left 52 released pins unproven, all expected from the change:

============================  ==========================================================
Released pins                 Cause
============================  ==========================================================
u_apb.busy, pready, pslverr   0x028 crosses to the core
u_apb.prdata (18 bits)        the read path of a crossing access
u_apb.request_* (17 bits)     the launch enable
u_handshake.req               the launch toggle
u_core_regs.response (13)     FIRST_FAULT's fields in the read mux
============================  ==========================================================

A first comparison, with undefined values modelled (equiv_simple -undef), also left three unchanged registers
unproven (u_apb.rows_per_set[4], u_sequencer.set[3] and next_set[3]). Their cones had the same leaves in both
syntheses, and without -undef they were proven, so the script runs without it.

ECO stages
==========

Figures from the stage reports (build/sge_top_eco1/reports/eco1_netlist.txt, eco1_leaves.txt, eco1_scan.txt,
repair.log, route.log).

====================================  ==========================================================
Figure                                Value
====================================  ==========================================================
fill cells removed                    496,559 (placed again by the finishing stage)
new registers and clock gates         76 (67 scan flops, 9 clock gates)
new gates of the copied cones         403
tap buffers                           189
released pins reconnected             52
gates swept                           202
clock leaf buffers                    2 (BUFx8, 21 sinks beside leaf 15, 1 beside leaf 9)
repair                                32 slew buffers in 11 nets, 16 hold buffers, 4 cells resized
scan                                  one string of 67 flops in chain 7 (296 to 363 top flops)
nets routed                           959, 18,148 held as fixed metal
====================================  ==========================================================

Timing after repair, on placement estimates (repair.log): setup +15.2 ps at SS and hold +6.3 ps at FF. The
worst setup path is the released port path u_output.fault_flag[0]_reg to fault_flag[0]. An earlier placement,
in which every new cell went to the mean of all its neighbours, spread the record's priority encoder between the
tiles' A2 flags and the record and read -4.8 ps at SS, and a leaf that took the new clock sinks directly moved
released hold paths on it (response[7] to response[5] at -12.1 ps at FF). Gates now follow their loads, and the
new sinks hang on a new leaf buffer.

Route
=====

The route holds every unchanged net as special wiring and routes the changed nets alone. Three problems were met
and fixed on the way, each seen in a run:

- The detailed router crashed while writing access points back for pins of special nets (malloc_consolidate,
  double free), at the end of the route and in a pin access run alone. Pin access now runs in a session of its
  own before the nets are held.
- A plain global route in the session routed every net and the detailed router took every net as its own
  (662,345 um of wire, 3,318 violations after the first iteration). The route now clears the frozen guides first.
- The held wires' patches (RECT) are not among their path shapes, so the route now reads them back from DEF
  (49,106 of them).

The first complete route took 36.6 minutes (2,195 s, 36 iterations) and ended with 7 router violations, all
minimum area on M1 at the pins of routed nets. The route with the patches held took 47.7 minutes (2,862 s) and
gave the same three M2 shorts in the sign-off's routing check as the first, so the patches were not their cause.
The sign-off places them, and three more of its rule check's six M2 shorts, where a held wire runs through a new
cell: the scan flops have M2 inside, and a held wire over a free site was never routed round a cell there. The
access stage now routes again every held net whose wire crosses a new cell on M1 or M2 (49 nets on the present
placement, seen in a run of that stage alone). No route has been run with that change yet. The ECO's own
extraction read setup +71.7 ps at SS and hold +2.4 ps at FF (act_valid to u_input.a0_valid_reg) on both routes.

Splicing the routed nets through DEF needed two more changes, each seen to fail first. The spliced design lost
its global connections, so fill placed afterwards was on no supply (988,618 supply pins in the sign-off's grid
check), and the restore now gives it the top's own connections again. The sign-off's routing rule check then
crashed in the router (dbMPin::getPinAccess) on cells that kept the placed design's access points beside
instances that had lost theirs, so the spliced design is now read on fresh LEFs.

Views against release 1.0.1
===========================

make check-views-eco1 (scripts/compare_views.py) on the views of the first complete layout failed on 388 arcs.
The APB inputs stayed within their budgets. psum_data, psum_valid, wfill_data, pslverr, core_rst_n and presetn
stayed within 2 ps. The rest moved:

==============  =================================  ====================================================
Ports           Largest move (SS)                  Cause
==============  =================================  ====================================================
fault_flag      -42.7 ps (fault_flag[3])           the A2 flag nets gained a tap pin and were routed again
act_valid       -13.1 ps (setup)                   clock leaves under the new leaf buffers' parent nets
act_ready       +8.4 ps                            as above
wfill_ready     +13.5 ps                           as above
scan_in, out    +6.6 ps, +13.5 ps                  as above, and chain 7's new string
prdata, pready  +8.0 ps, +10.3 ps                  their registers' own feedback is in the changed cone
irq             +4.7 ps                            fault_status nets gained tap pins
==============  =================================  ====================================================

A net that only gains a pin is routed again from scratch, so its wire and the arcs through it change. Holding
the wire of such a net and routing only the new branch, and taking the record's flags from the tiles' flag nets
instead of the port registers, are the fixes still to be made.

Sign-off
========

signoff run signoff/sge_top_eco1.toml on the first complete layout (before the shorts were traced) gave these
verdicts. The run was stopped before drc, levels, goals, faults and record had run, because the layout's files
were replaced by the route with the patches held. The routing and frozen checks then ran on that layout and on
its restore on fresh LEFs.

=============================  ==========  ===============================================================
Check                          Result      Detail
=============================  ==========  ===============================================================
equiv, rtl                     PASS        the ECO's netlist against the patched synthesis and the patched
                                           RTL (scan_en held at 0)
slack, corners, clocks         PASS        setup and hold in both modes at SS and FF, port skew, clock slew
bench, gatesim                 PASS        16 runs on the RTL, 24 on the ECO's netlist
coverage, mutants              PASS
crossings, structure, sdc      PASS
placement, grid, ir, power     PASS        grid after the fill's supplies were mended
electrical                     FAIL        87 pins over 320 ps of slew, worst u_apb.pslverr_reg/SE 384 ps
frozen                         PASS        after its exceptions were listed (a run of frozen and goals
                                           alone): the 202 swept gates and the 78 new clock sinks
routing                        FAIL        3 shorts, 6 M2 shorts in the rule check, 23 rule violations
lvs                            FAIL        5 shorts, 2 of them to the inside of new tag flops
drc                            not run
=============================  ==========  ===============================================================

The third route, with the 49 held nets that cross new cells routed again and the new scan enables behind
their own buffers (three BUFx4f), routed 1,011 nets in 37.4 minutes (2,245 s) and ended with 3 router
violations. On its layout routing, lvs, electrical and frozen were run again:

=============================  ==========  ===============================================================
Check                          Result      Detail
=============================  ==========  ===============================================================
lvs                            PASS        no short
frozen                         PASS        with the exceptions listed
routing                        OPEN        no short, 8 corner-spacing violations on M3 between routed and
                                           held nets (_00002_ and clknet_leaf_11_core_clk_regs at 18.387
                                           238.219 um and 7 more)
electrical                     OPEN        10 pins over 320 ps at SS, worst u_apb.rows_per_set[14]_reg/SE
                                           324.4 ps, on the scan_en net that feeds the new enable buffer
=============================  ==========  ===============================================================

The ECO's own extraction read setup +71.5 ps at SS and hold +2.6 ps at FF there. The views of that layout were
not compared with release 1.0.1's.

The frozen check's figures on the restore of the second route: cells_added 718, cells_removed 202, cells_resized 0, cells_moved 0
and nets_rerouted 1,161 (the 959 routed and the 202 nets that the sweep removed), so no held wire changed.

The slew misses are on the scan_en net that took the 71 new scan enables of the string, which was routed again
to them. The new enables now hang on a buffer beside that net's nearest sink (one for each of the three scan_en
nets), which a placement and repair run showed, and no route has been run with it.

Checks of the first patch
=========================

=========================================  ==================================================================
Check                                      Result
=========================================  ==================================================================
bench, patched top                         PASS, 16 of 16 runs (test=first_fault, test=first_fault_random +seed=3)
bench, released top                        PASS, 14 of 14 runs
coverage, patched top                      PASS, lines 402 of 402, branches 144 of 144
mutants, patched top                       PASS, 30 of 30 and 19 of 20 control, the survivor of release 1.0.1
fault-flag demonstration, patched RTL      PASS, 530 FIRST_FAULT reads bit-exact against the model
four-state reset, patched RTL              PASS
views against release 1.0.1                FAIL, 388 arcs (above)
=========================================  ==================================================================

Not run yet: a clean `make signoff` with the ECO, the fault-flag demonstration on the ECO's final netlist, flat
timing, scan shift, power ratios and the view checks on release 1.1's hand-off, and DRC of the ECO's layout.

Pictures
========

runs/sge_top_eco1_region.png and runs/sge_top_eco1_west.png (`make eco1-pictures`, run by hand on the sixth
layout of the present patch) show its 760 new cells in red. 719 of them gather in the north-west of the west strip
above the SRAMs, around u_core_regs and u_apb, and the rest are tap buffers at their drivers, most of them at
the tiles' flag pins in the channels east of each tile.

.. image:: sge_top_eco1_west.png
