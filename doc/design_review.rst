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
