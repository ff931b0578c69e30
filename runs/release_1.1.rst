=======================================
Release 1.1: first-fault ECO, first run
=======================================

Release 1.1 adds FIRST_FAULT to the top as a functional ECO on the frozen final database of release 1.0.1.
This record covers the first runs of the ECO, made on the build of the release run of 489a841 (the release 1.0.1
layout) on 2026-12-27. Release 1.1 is not built end to end yet, and it is not signed off. The sections below give
what was run and measured, and what failed.

Patch
=====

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

Checks
======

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

runs/sge_top_eco1_region.png and runs/sge_top_eco1_west.png (`make eco1-pictures`) show the 718 new cells in
red on the layout of the route with the patches held. 679 of them gather in the west strip above the SRAMs,
around u_core_regs and u_apb, and the rest are tap buffers at their drivers, most of them at the A2 flag
registers in the channels east of each tile.

.. image:: sge_top_eco1_west.png
