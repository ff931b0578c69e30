=========================
Manaslu-SGE design review
=========================

The architecture was reviewed before design work by working concrete cases through it, and only faults that could
be shown with a failing case were reported. Findings R1 to R9 come from the first review. Cases S1 to S6 come from
a second review of the reset, load and fill rules as they stood after the first. The fixes are part of the
Manaslu-SGE specification and interface. High marks a wrong result, a lost fault or a layout that cannot be
built, and medium a lost transfer, a stall, a missed target or a wrong figure. A run named test=NAME is a run of
the testbench with that plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fault in tile 7 in one run, followed by a run of tiles 0 to 3. Tile 7's gates stay closed, and its
       lanes and fault_flag[7] keep the old values. FAULT_STATUS[7] is set again after each clear and irq stays
       high. After power-up the same registers are unknown.
     - high
     - The T5 and A2 fault flags are ungated and reset, with D = valid AND mismatch. The A2 lanes are zeroed
       after the core reset and at each run start. FAULT_STATUS is set only from the A2 flags.
     - test=faults (fault run, then a four-tile run), four-state reset simulation
   * - R2
     - The load of the next set writes tile 0's free bank on the same edge as the last slice of the old set
       captures its products. One reserve stage in the distribution makes that slice use the new values, and two
       make the result wrong and self-consistent, with no flag.
     - high
     - A bank is written only on or after the T2 edge of the last slice that reads it. The load starts D edges
       after the first slice of a set, with D derived from the depths in sge_pkg.
     - test=sets at 12 and 16 rows per set, the tile's bank-reuse assertion
   * - R3
     - Top signals cross a tile row on M6 alone. A load bus of 480 bits common to all tiles, with the broadcast,
       the lanes of two tiles and control, needs about 780 of the roughly 1,076 routable tracks and overflows
       under a 10 um strap pitch.
     - high
     - Each tile row has a 192-bit load bus of its own, a tile is loaded in three beats and the SRAMs are
       addressed independently. The worst column now needs about 500 tracks, and the M8 strap pitch is set
       against that budget.
     - the top's global-route congestion report and the M6 track count over each row in the first full pass
   * - R4
     - A fill beat accepted on a load's start edge needs its SRAM in the cycle of the load's first read. It is
       lost or written late. Tile 0 then holds new values with old checksum weights, and each slice of the set
       raises a false flag.
     - medium
     - A beat accepted before the start edge is written first and seen by the load. A later beat waits in a
       one-word buffer until the load's reads are done, and wfill_ready is low while the buffer is full.
     - test=fill_load
   * - R5
     - A valid flop clocked through the previous stage's gate keeps its 1 after the last slice. The later stages
       keep capturing, and the idle power ratio fails.
     - medium
     - Each valid bit is an ungated flop with a synchronous reset. Only data and bank-tag registers are gated.
     - the testbench assertion that each valid falls within the pipeline depth, test=idle with the power-ratio
       script
   * - R6
     - At COLS = 5 a tile's set needs 576 bits against the 512 of one row of eight SRAMs. At COLS = 3 the engine
       makes 288 multiply-accumulates per slice against 384.
     - medium
     - sge_pkg derives the memory map, the SRAM count and the lanes from COLS and checks COLS at elaboration.
       The throughput goal is for COLS = 4 and is restated if trial synthesis moves COLS.
     - the elaboration check on COLS, seen to fail at COLS = 6, and the trial synthesis record
   * - R7
     - A CTRL start that completes while the pclk copy of the core reset is asserted is cleared on the same
       edge. The core does not start, act_ready stays low and no error is given.
     - medium
     - A start or stop holds pready low until the core acknowledges it, and completes with pslverr and CTRL
       unchanged while the core is in reset. A core reset ends a run, and the core does not start one by itself.
     - test=resets, with a start written in each pclk cycle from the core reset's assertion to three cycles
       after its release
   * - R8
     - SET_FIRST = 18 and SET_LAST = 2 step through sets 21 to 31, whose rows fall on set 0 and the unused rows.
       Set 0 carries consistent checksum weights, and 32 lanes per slice are wrong without a flag.
     - medium
     - A start with SET_FIRST above SET_LAST, a set above 20 or ROWS_PER_SET of zero completes with pslverr and
       does not start. The specification states that the checksum does not check the load address path.
     - test=apb
   * - R9
     - Each load reads all twelve tiles' rows whatever TILE_EN says. The common bus costs about 11 mW of about
       109 mW at full load, and the four-tile ratio comes to about 45.2%.
     - medium
     - Loads skip disabled tiles, and the row buses are gated per row. The four-tile run enables tiles in all
       three rows.
     - test=four_tiles, power-ratio script
   * - S1
     - presetn alone clears CTRL.RUN while the core keeps running, and a core reset alone stops the core while
       CTRL.RUN still reads 1. The register and the run state then disagree, and the next start is refused or
       does nothing.
     - high
     - presetn alone ends the run in the core through its copy. A core reset clears CTRL.RUN through its copy.
       A start during a run completes with pslverr.
     - test=resets
   * - S2
     - At 12 rows per set the loads follow each other without a gap and the SRAMs are not free at any edge. A
       buffered fill beat then waits for the whole run, which blocks the fill port.
     - medium
     - While a beat waits, act_ready is low for a slice that would start a load. The beat is written at that
       edge and the load starts one edge later.
     - test=fill_load
   * - S3
     - An APB write in the first cycles after presetn ends can complete while the slave is still in reset and
       be lost.
     - medium
     - pready is low while the synchronized pclk reset is asserted. An access that waits is served after the
       release.
     - test=resets
   * - S4
     - A FILL_PTR write that arrives while an accepted beat waits in the buffer moves the beat to the new
       address.
     - medium
     - A beat keeps the address of its acceptance. On the same edge the write wins and the beat uses the old
       pointer.
     - test=fill_load
   * - S5
     - The formula for the load delay gave D = 1, while full rate at 12 rows per set relies on D = 0. A design
       built to the formula loses a cycle in each set.
     - medium
     - The formula subtracts the edge between the last slice of the old set and the first of the new one. A
       bank may be written on the T2 edge of the last slice that reads it.
     - the tile's bank-reuse assertion, test=sets at 12 rows per set, test=workload
   * - S6
     - A new fault of tile t and a write-one-to-clear of FAULT_STATUS bit t on the same core edge. If the clear
       wins, the fault is lost and irq does not rise.
     - high
     - The set wins.
     - test=faults

The mutation runs of the sign-off leave one mutant alive at the top: the check group's enable of u_tile_0.u_bank_1
(check_enable in sge_tile_bank) stuck at load_en, so that every weight beat of that bank also writes its check
weights. It is not caught by a test but proven unobservable (``make proof``, formal/bank_check_enable.sby,
SymbiYosys with smtbmc and z3). The proof runs the RTL of the sequencer, loader, input stage and tile with every
other input of sge_top free, places the mutated bank beside bank 1 on the same strobe, group and data, and shows
by k-induction that values and positions are always equal and that the check weights are equal at every edge at
which tile 0 takes a slice of bank 1. Row 0 receives the check group last, and no slice of bank 1 reaches T1
between its first weight beat and the check beat. The proof assumes that both copies power up in the same state
and that no start reaches the sequencer during a run, which CTRL refuses (test=apb), and covers the functional
mode of the RTL only. In rows 1 and 2, which receive the check group earlier, the same mutant is observable: the
proof's second task finds the counterexample in tile 4.

Release 1.1
===========

The first-fault record was planned as an ECO of the frozen top, and the plan was reviewed against the requirements
before the change's specification was written. Findings E1 to E5 come from that review. The specification of the
change (FIRST_FAULT in the Manaslu-SGE interface specification, First-fault record and First-fault ECO in the
Manaslu-SGE specification) was then reviewed again, before the patch, against the requirements and the plan alone.
Its findings are F1 to F18. Where a finding is not taken, the row says why.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The set and bank of a slice need nine gated stages to reach the record at n + 9, and the top has no gate
       for the stages inside the tile. Flops on an ungated leaf are not equivalent to the patched synthesis, and
       flops on a tile's A2 lane gate keep an old set when that tile is disabled.
     - high
     - Tag stages 1 to 8 have a clock gate of their own, opened by the valid of the stage before it, which the
       ECO takes from the patched synthesis with its enable cone. Stage 0 is ungated and takes set and bank at
       every edge. Each gate joins the nearest ungated core_clk leaf and scan_en.
     - equivalence of the ECO's netlist with the patched synthesis, the [frozen] check, test=first_fault (tiles 0
       and 11 disabled after a run on other sets)
   * - E2
     - A masked tile that faults on every slice takes the record over again at every clear, and a later fault of
       another tile is never named.
     - medium
     - Only flags whose FAULT_MASK bit is set count, for TILE and MULTIPLE too.
     - test=first_fault (a masked tile faulting on every slice, another tile later in another set)
   * - E3
     - The decode of offset 0x028 changes, so the arcs of the APB inputs in the hand-off views move, and a claim
       that every port's timing equals release 1.0.1's fails there.
     - medium
     - The APB inputs may move within their 2.25 ns budget. Every other port's arcs stay within 2 ps.
     - the sign-off port budgets, check-top-view on the ECO's top, make check-views-eco1
   * - E4
     - A new scan flop between chain neighbours moves a scan connection, and every new scan enable pin loads a
       scan_en net, so a target of rerouting only the changed cones fails on every run.
     - low
     - The target's allowance and the [frozen] exceptions include the scan nets at each insertion point and the
       scan_en nets that gain loads.
     - the [frozen] figures against the goals in signoff/sge_top_eco1.toml
   * - E5
     - A second fault of the recorded tile in another set, while software reads and clears, changes no register.
     - low
     - OVERFLOW is set by any counted flag while VALID is 1 and not being cleared, and is cleared only by a
       write of 1 to its own bit.
     - test=first_fault (consecutive faults, a second fault before the clear and at the clearing edge)
   * - F1
     - A fault between software's read and its clear sets OVERFLOW, and the clear removes it. For a tile whose
       FAULT_STATUS bit is already set, the fault leaves no trace.
     - high
     - OVERFLOW is write-one-to-clear on its own bit, and a record loaded at a clear of VALID keeps it, so the
       handler's write-back of the value that it read clears only what it read.
     - test=first_fault (a second fault after the read, written back, then cleared bit by bit, and clears of
       VALID alone at each edge of a burst), test=first_fault_random
   * - F2
     - If stage 2 were opened by a tile's A1 valid, which follows TILE_EN, the record would name a stale set when
       that tile is disabled.
     - high
     - Stage 2 is opened by the one A1 valid of the top, taken before TILE_EN, and the specification names it.
     - test=first_fault (tiles 0 and 11 disabled, and a run with one tile row only)
   * - F3
     - The gates of stages 3 to 8 were named by delay line positions that no document tied to an edge. Counted
       one late, a lone slice takes the tag of the slice before it.
     - medium
     - The specification gives each stage's enable by the edge at which it is captured.
     - test=first_fault (faults on the first slice of a set and of a run), test=first_fault_random
   * - F4
     - New loads on the A2 flag nets, on the acceptance logic and on scan_en move the arcs of fault_flag,
       act_valid and act_ready in the views.
     - high
     - Every released net that gains a load gets it behind a tap buffer at its driver, scan_en and clock leaves
       aside. No register that faces a port, and no leaf that clocks one, takes a new load.
     - make check-views-eco1
   * - F5
     - A new clock sink on a leaf that clocks port registers, or a reroute of a port's net, moves that port's
       arcs, and nothing fails on it.
     - medium
     - New sinks join only leaves without macros or port registers. Only nets whose pins changed are routed, and
       every other wire stays as it was. make check-views-eco1 compares the two releases' views.
     - make check-views-eco1, the [frozen] check
   * - F6
     - The nearest clock net to a new gate can be a gated net that follows TILE_EN.
     - medium
     - A leaf counts as ungated only if its driver chain back to core_clk holds buffers and inverters alone.
     - the ECO's leaf report (reports/eco1_leaves.txt), test=first_fault on the ECO's netlist
   * - F7
     - An access outstanding at presetn can be served again after the reset, so a clear can be applied twice.
     - medium
     - Not changed, because every core-domain register behaves so. The interface specification states it.
     - test=first_fault (a FIRST_FAULT clear with presetn at each of six cycles of the transfer)
   * - F8
     - No access can be served in the first core cycle after a core reset, so that case had no outcome.
     - medium
     - An access completes with pslverr until the pclk copy of the core reset is released, and the first read
       after it returns zero.
     - test=first_fault (reads started at each pclk cycle after a core reset)
   * - F9
     - Software that tells the releases apart by a pslverr at 0x028 is misled while the core is in reset.
     - medium
     - Not taken, because the plan leaves ID unchanged. The interface specification limits the probe to a core
       out of reset.
     - test=apb (0x028 mapped, 0x02C unmapped)
   * - F10
     - The ECO's own targets were not stated.
     - medium
     - The Manaslu-SGE specification, First-fault ECO, gives them from the patch, and they stand as goals.
     - the [frozen] figures against the goals in signoff/sge_top_eco1.toml
   * - F11
     - SET could be read as the set being loaded rather than the one used.
     - low
     - SET is the set whose weights the slice was multiplied with, with a rule from the ports.
     - test=first_fault (first and last slices of sets, the wrap, a run with one set)
   * - F12
     - The specification said nothing about scan of the new flops.
     - low
     - It states the chain, the string's length and the test enable of the new gates.
     - make scan-shift-top-eco1
   * - F13
     - A restart right after a stop could zero a faulty slice's flags before the record sees them.
     - low
     - Not a fault, because the core takes a start only when A0 to A2 hold no valid slice.
     - test=first_fault (a stop with faulty slices in the pipeline)
   * - F14
     - OVERFLOW cannot tell a persistent fault in one set from a fault in another set.
     - low
     - Not taken, because the plan defines OVERFLOW for any counted fault while the record is held.
     - none
   * - F15
     - A masked tile sets FAULT_STATUS without a record, and a later mask write raises irq with VALID 0.
     - low
     - The interface specification states it.
     - test=first_fault (a masked tile alone records nothing)
   * - F16
     - The reset lengths and the tag depth were not tied down.
     - low
     - The reset lengths of release 1.0.1 hold, and the tag line has DEPTH_OUT + 1 stages from sge_pkg.
     - test=first_fault (resets at the minimum length)
   * - F17
     - The equivalence reference is a synthesis, whose own faults it cannot see.
     - low
     - The sign-off also compares the ECO's netlist with the patched RTL (its rtl check), with scan_en held low.
     - the equiv and rtl checks of sge_top_eco1
   * - F18
     - The tag line costs 54 flops and 9 gates, where a set register per bank would do if ROWS_PER_SET were at
       least 9.
     - low
     - Not taken, because ROWS_PER_SET may be 1.
     - none
