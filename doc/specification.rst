=========================
Manaslu-SGE specification
=========================

Manaslu-SGE multiplies a stream of activation slices by 2:4 structured-sparse INT8 weights and checks each result
against a dense checksum. A slice of 16 signed INT8 values enters on the west edge in each core cycle and is
broadcast to twelve tiles. Each tile holds a stationary, double-buffered weight set for four output columns. It
forms four exact partial sums and compares their total with a checksum of the same slice. The 48 partial sums
leave on the east edge as 20-bit lanes, together with one fault flag per tile. At one slice per cycle the engine
performs 384 multiply-accumulates per cycle (12 tiles, 4 columns and 8 nonzero weights per column).

The design has two hardened levels. The tile, sge_tile, is placed twelve times as u_tile_0 to u_tile_11. Tile t
sits in row t / 4, counted from the north, and in column t mod 4, counted from the west. The top, sge_top, contains
the tile array, eight fakeram_256x64 SRAMs behind the wrapper sge_sram, the sequencer, the weight-fill port and
the APB registers. The clocks are core_clk (1.0 GHz) and pclk (200 MHz, asynchronous to core_clk), and the modes
are func and shift.

The package sge_pkg derives all widths and counts from COLS, the number of output columns per tile. COLS is 4, and
an elaboration check keeps it within 3 to 5. Because the tile is hardened, COLS is not overridden at an instance.
The figures below are for COLS = 4, and the throughput scales with COLS.

The ports and registers, and the timing seen at them, are specified in the Manaslu-SGE interface specification.


Function
========

The slice holds a[0] to a[15] in four groups of four, group g holding a[4g] to a[4g+3]. For each column c of a
tile, the weight set holds eight entries j = 0 to 7, each made of a value v[c][j] (signed INT8) and a position
p[c][j] (2 bits). Entry j belongs to group j / 2, which gives each group two entries per column. The entry
multiplies the activation that its position selects within the group::

    colsum[c] = sum over j of  v[c][j] * a[4*(j/2) + p[c][j]]

The checksum path multiplies the whole slice by the tile's 16 checksum weights k[i] (10-bit two's complement)::

    z = sum over i of  k[i] * a[i]

The tile raises its fault flag for the slice when z differs from colsum[0] + colsum[1] + colsum[2] + colsum[3],
both taken as 22-bit signed values.

A weight set stands for a dense matrix W. W[c][i] is the sum of v[c][j] over the entries j of column c whose
selected activation is a[i], that is, 4*(j/2) + p[c][j] = i. Where two entries of one group carry the same
position, their values add. The checksum weights are consistent when k[i] = W[0][i] + W[1][i] + W[2][i] + W[3][i].
In that case z equals the sum of the column sums for any slice, and no flag is raised. Software computes k and
must keep it within 10 bits. With distinct positions in each group (true 2:4 sparsity) each W[c][i] is a single
INT8 value, and k then lies between -512 and 508.

The widths follow from the extreme operands (INT8 activations and values, 10-bit checksum weights).

=================================  =========================  ==================
Quantity                           Range                      Bits
=================================  =========================  ==================
Product v * a                      -16,256 to 16,384          16
Column sum (8 products)            -130,048 to 131,072        19
Lane (column sum, sign-extended)   as the column sum          20
Checksum product k * a             -65,408 to 65,536          18
Checksum z (16 products)           -1,046,528 to 1,048,576    22
Sum of the four column sums        -520,192 to 524,288        21, compared in 22
=================================  =========================  ==================


Pipeline
========

A slice accepted at core edge n (act_valid and act_ready both high) has its lanes and fault flags on the east pins
after edge n + 8, for all tiles. The latency limit of 13 cycles (Manaslu-SGE requirements, Targets) leaves five
stages in reserve for timing closure. A reserve stage is added through the depths in sge_pkg, and the load timing
follows it (see Bank reuse). All tiles have the same depth, and the top's distribution has the same depth to each
tile. The lanes of all tiles for one slice therefore leave in the same cycle.

======  =====  =========  =====================================================================
Edge    Stage  Place      Registers
======  =====  =========  =====================================================================
n       A0     top, west  input slice, valid, bank tag
n+1     A1     top, west  copy of the slice for each tile row, valid for each tile (with TILE_EN)
n+2     T0     tile       activations, valid, bank tag
n+3     T1     tile       gathered operands (32 x 8 bits), checksum operands
n+4     T2     tile       32 products of 16 bits, 16 checksum products of 18 bits
n+5     T3     tile       first reduction
n+6     T4     tile       column sums (19 bits), checksum (22 bits)
n+7     T5     tile       output lanes, fault flag
n+8     A2     top, east  psum_valid, psum_data, fault_flag
======  =====  =========  =====================================================================

Each tile keeps two weight banks. A slice carries a one-bit bank tag, and each stage reads the bank named by the
tag of the slice it holds. A new set thus takes effect at the first slice of that set without a bubble. Positions
are read between T0 and T1, and values and checksum weights between T1 and T2.

The valid bit of each stage, in the tile and in the top, is a flop on the ungated clock with a synchronous reset.
Data and bank-tag registers are clock-gated by the valid of the slice that enters them, and each bank by its load
strobe. The fault flag flops at T5 and A2 are also ungated and reset, with D = valid AND mismatch. psum_valid comes
from a valid delay line in the top and does not depend on TILE_EN. The A2 lane registers of tile t load when the
tile's psum_valid is high. They are forced to zero on the edge after each run start (S + 1) and after a core reset
(see Resets). A tile disabled in a run therefore shows zero lanes and a zero flag instead of values from an earlier
run.


First-fault record
------------------

Release 1.1 adds FIRST_FAULT (Manaslu-SGE interface specification, FIRST_FAULT), which names the tile, weight set
and bank of the first counted fault. The tiles' flags reach the record at n + 9 through record_flag, a copy of the
A2 fault flag registers, but the tile does not carry the set number, so the top keeps a tag of its own for every
slice in flight. The sequencer's set and bank at edge n are captured at n into tag stage 0, and the tag moves one
stage per edge, stage k capturing at n + k. Stage 8 (at n + 8, beside the A2 flags) holds the tag of the slice
whose flags record_flag carries, and the record loads from it at n + 9.

======  ==================  ==================================================================
Stage   Captures at         Clock gate enable, high before that edge
======  ==================  ==================================================================
0       n                   none, the stage takes set and bank at every edge
1       n + 1               A0 valid, captured at n
2       n + 2               A1 valid, captured at n + 1 (the stage's one valid, before TILE_EN)
k       n + k, k = 3 to 8   valid delay line position k - 3, captured at n + k - 1
======  ==================  ==================================================================

The valid delay line in the top (sge_output) runs from T0 to A2 on the ungated clock, position 0 capturing A1
valid at n + 2 and position 6 giving psum_valid after n + 8. The number of stages is DEPTH_OUT + 1 in sge_pkg, so a
reserve stage added to the pipeline lengthens the tag line with it.

Each stage is a 6-bit data register (set and bank). Stages 1 to 8 have a clock gate of their own, opened by the
valid bit of the stage before it, as for every other data register. No stage shares a gate with the A1 rows or the
A2 lanes, because those gates follow TILE_EN and would keep a disabled tile's old tag. Stage 0 is on the ungated
clock, because its enable would be the acceptance, which lies on the path from the act_valid port, and a load added
there would move that port's timing in the ECO. Stage 1 takes stage 0 only at the edge after an acceptance, when
stage 0 holds the set and bank of that edge. A stage holds its tag while no slice enters, and a tag is only read
when a flag of the same slice is high, so the tag registers need no reset.

record_flag is 12 flops on the ungated clock that load the tiles' flags at every edge, as fault_flag does. The
record takes its flags from this copy so that the fault_flag port registers, and with them the ports' timing, keep
their loads. The copy has no reset, because synthesis would otherwise merge it with fault_flag. The tiles' flag
registers are reset, so the copy is zero from the second edge of a core reset, and the record is held in reset
then anyway. The record itself is 13 flops on the ungated clock with a synchronous core reset: VALID, MULTIPLE,
OVERFLOW, TILE (4), SET (5) and BANK. FIRST_FAULT at offset 0x028 crosses to the core by the request and acknowledge toggles like FAULT_STATUS,
so the pclk-domain decode of offset 0x028 changes from an unmapped offset to a core-domain register, and no crossing
is added. The minimum reset lengths are those of release 1.0.1, because the record clears in one core edge and the
tags need no reset.

The new flops are scan flops. Their clock gates take scan_en as test enable, like every other gate of the top,
and they are stitched into one string in a core_clk chain of the top (see First-fault ECO for the chain and its
length). After scan, a core reset must be applied before functional use, as for every other register.

Weight memory
=============

The eight SRAMs are arranged by content. Row 12s + t holds set s (0 to 20) of tile t. The 21 sets use rows 0 to
251, and rows 252 to 255 are unused.

=======  ====================================  ==========================================================
SRAM     Contents                              Layout of the 64-bit word
=======  ====================================  ==========================================================
0 to 3   values of column c (c = SRAM number)  v[c][j] at bits 8j+7:8j
4        positions of the four columns         p[c][j] at bits 16c+2j+1:16c+2j
5, 6, 7  checksum weights                      k[i] at bits 10i+9:10i of the word {SRAM 7, SRAM 6, SRAM 5}
=======  ====================================  ==========================================================

The checksum word is 192 bits wide, with SRAM 5 holding bits 63:0. Bits 191:160 are unused and are written as
zero. The fill port addresses a word with the 11-bit FILL_PTR, whose bits 2:0 select the SRAM and bits 10:3 the
row. The eight words of one tile's set lie at the consecutive addresses 8(12s + t) to 8(12s + t) + 7.

A tile is loaded in three beats over a 192-bit row load bus, one beat for each SRAM group.

=====  =========  =================  ==================  ====================
Group  SRAMs      load_data[63:0]    load_data[127:64]   load_data[191:128]
=====  =========  =================  ==================  ====================
0      0, 1, 4    SRAM 0             SRAM 1              SRAM 4
1      2, 3       SRAM 2             SRAM 3              not used by the tile
2      5, 6, 7    SRAM 5             SRAM 6              SRAM 7
=====  =========  =================  ==================  ====================


Loads and sequencer
===================

Edges in this section are rising edges of core_clk.

Load schedule
-------------

Each tile row r has a load register of its own, holding 192 data bits, the group, the bank and four strobes, one
for each tile of the row. The SRAMs are addressed independently, which lets the three groups serve the three rows
in the same cycle. A load of set s into bank b takes 12 cycles k = 0 to 11. Its start edge L is the edge at which
the SRAM input registers capture the first address, and cycle k's addresses are captured at L + k. In cycle k,
row r receives group (k + r) mod 3 of tile 4r + k/3. Group g therefore reads SRAM row
12s + 4((g - k) mod 3) + k/3, and each SRAM reads 12 rows in the 12 cycles.

A beat passes three registers on its way to the tile. The SRAM reads at L + k + 1, the row load register captures
at L + k + 2 and the tile bank at L + k + 3. The depth from address to bank (LOAD_DEPTH) is thus 3. The groups of
tile t are written at L + 3c + 3 to L + 3c + 5 (c = t mod 4), and the last write of a load is at L + 14.

A load skips the tiles that are disabled in the run. Their reads are not issued (ce low), their row register does
not load and their strobe stays low. The fakeram model drives X on its output after a cycle without a read, and
the row registers load only after an issued read for that reason.

Run start
---------

The core takes a start request at edge S only when no load is in progress and A0 to A2 hold no valid slice. At S
it captures SET_FIRST, SET_LAST, ROWS_PER_SET and TILE_EN, and
sets the set counter to SET_FIRST, the bank to 0 and the row count to 0. The A2 lane registers are cleared at
S + 1, long before the run's first slice reaches them, and the A2 fault flags are already zero because no slice is
in the pipeline at S. The first load, of SET_FIRST into bank 0,
starts at L0 = S + 1. A beat waiting in the fill buffer is written at S, because no load address is captured
there, and a beat accepted at S goes straight into the SRAM input registers, so the first load sees both.
act_ready rises after L0 + 14, the edge of the first load's last bank write, and the first slice of a run is
accepted at L0 + 15 at the earliest. Three edges are given away at each run start so that a run's first slice
never enters T0 on the edge at which its own bank is written.

Each accepted slice counts one row. After ROWS_PER_SET rows the set advances, from SET_LAST back to SET_FIRST, and
the bank tag toggles. In a run with two or more sets, the acceptance of the first slice of a set at edge n starts
the load of the following set into the other bank at L = n + D. A run with one set (SET_FIRST = SET_LAST) keeps
bank 0 and loads its set only once.

Bank reuse
----------

A bank may be written only after the T2 edge of the last slice that reads it, or on that edge. At the T2 edge the
T2 register captures products formed from the old bank contents while the bank flops take the new beat. This is
an ordinary register-to-register transfer, and the T2 register receives the old values. Positions are read one
stage earlier and are not at risk.

Let the first slice of set s be accepted at edge n. The last slice that reads the bank to be loaded belongs to the
previous set and was accepted at n - 1 at the latest. Its T2 edge is n - 1 + DEPTH_T2. The load's first bank
write is at L + LOAD_DEPTH, in the tiles of column 0. The rule requires L + LOAD_DEPTH >= n - 1 + DEPTH_T2, and
the load delay D = L - n is set to the smallest value that meets it::

    D = DEPTH_T2 - LOAD_DEPTH - 1 = 4 - 3 - 1 = 0

The subtracted edge is the one between the last slice of the old set and the first slice of the new one. With
D = 0 the load of the next set starts on the edge that accepts the first slice of the current set, and its first
write falls on the T2 edge of the last slice of the previous set. Both depths come from sge_pkg, and a stage added
to the distribution delays the load by one edge.

In tile terms, a write of bank b at edge e is illegal if at that edge a slice tagged b enters T1 (T0 valid with
its tag equal to b), or if a slice tagged b enters T0 (act_valid with act_bank = b) while the T0 tag register
also holds b. The T0 tag register is gated by act_valid and holds the tag of the last slice, so the second case
is a slice of the old set. The first slice of a new set enters T0 after slices of the other bank, and the last
write of its load may fall on that edge at 12 rows per set. The tile carries an assertion of this rule.

Throughput
----------

The first slice of the following set, accepted at edge m, reads its positions between its T0 and T1 edges. The
last beat of the load, written at L + 11 + LOAD_DEPTH = L + 14, must therefore be in the bank by its T0 edge
m + DEPTH_T0 = m + 2, which gives m >= L + 12. The first load of a run waits three edges longer (see Run start). In a running set with
D = 0 it is m >= n + 12, and a set of 12 rows is followed without a gap. The engine accepts one slice per cycle
from 12 rows per set upward.

In general m - n >= D + 11 + LOAD_DEPTH - DEPTH_T0. A stage added to the distribution raises D and DEPTH_T0
together and costs nothing. A stage added to the load path cannot lower D below zero and costs one edge. The
required 16 rows per set (Manaslu-SGE requirements, Function) leave four edges of margin, which covers up to four
added load stages.

With fewer than 12 rows per set, act_ready stays low at the set boundary until m = L + 12. Each set then takes 12
cycles, and the rate is ROWS_PER_SET / 12 slices per cycle. A run with one set runs at full rate for any
ROWS_PER_SET.

Run stop
--------

A stop takes effect at core edge P. act_ready is low after P, although a slice can still be accepted at P if
act_ready was high. A load in progress completes, and slices in flight reach the east pins. A core reset also
ends a run, and so does presetn alone, through the core-domain copy of the pclk reset. The core does not start a
run by itself.


Fill port
=========

The fill port writes one 64-bit word per accepted beat, at the address that FILL_PTR held before the accepting
edge f. FILL_PTR increments at f and wraps at 2048. A write replaces the whole word. The beat goes straight into
the SRAM input registers at f and is written at f + 1, unless a load captures an address at f (f in L to L + 11).
In that case the beat and its address wait in a one-word buffer and are written at the first edge at which no
load address is captured. wfill_ready is low while the buffer is full.

This gives the rule against loads. A beat accepted at f <= L - 1 is written before the load that starts at L and
is seen by it. A beat accepted at f >= L is written after the load's last read and is not seen by it. A load does
not wait for a beat accepted at or after its start edge.

A buffered beat is always written before the next load starts. With back-to-back loads (12 rows per set) the
SRAMs would otherwise stay busy for the whole run. While a beat waits, act_ready is therefore low for a slice that
would start a load. The buffer is written at that edge, and act_ready rises one edge later. At 12 rows per set
this costs one cycle in a set during whose load a beat arrived. At 16 rows per set the buffer is written in the
gap between loads and nothing is lost. At a run start a waiting beat is written at S, ahead of the first load.

A fill write changes only the SRAM. A tile sees the new word at the next load that reads that row.


Registers
=========

The APB slave is in the pclk domain, and CTRL, TILE_EN, SET_FIRST, SET_LAST, ROWS_PER_SET and ID are kept there.
FILL_PTR, FAULT_STATUS, FAULT_MASK and STATUS are kept in the core domain, because fill beats and fault flags
change them at the core rate. APB accesses to them cross by a handshake. Fields, access rules and the outcome of
colliding requests are given in the Manaslu-SGE interface specification.

======  ============  ======  ======  ==========
Offset  Register      Domain  Access  Reset
======  ============  ======  ======  ==========
0x000   CTRL          pclk    RW      0
0x004   STATUS        core    RO      0
0x008   TILE_EN       pclk    RW      0xFFF
0x00C   SET_FIRST     pclk    RW      0
0x010   SET_LAST      pclk    RW      0
0x014   ROWS_PER_SET  pclk    RW      16
0x018   FILL_PTR      core    RW      0
0x01C   FAULT_STATUS  core    RW1C    0
0x020   FAULT_MASK    core    RW      0xFFF
0x024   ID            pclk    RO      0x53470104
0x028   FIRST_FAULT   core    RW1C    0
======  ============  ======  ======  ==========

FIRST_FAULT is added by release 1.1 (First-fault record). In release 1.0.1 offset 0x028 is unmapped.


Clocks and port budgets
=======================

core_clk runs at 1.0 GHz and is closed for setup at the SS corner (0.63 V, 100 C) and for hold at SS and FF.
pclk runs at 200 MHz and has no phase relation to core_clk. In shift mode both clocks run at 100 MHz. The setup
uncertainty is 30 ps and the hold uncertainty 8 ps. Inputs are driven by BUFx4_ASAP7_75t_L and outputs drive
5 fF. Budgets are counted from the mean clock arrival at the registers.

=====================================================================  ========  ===========  ============
Ports of sge_top                                                       Clock     Input delay  Output delay
=====================================================================  ========  ===========  ============
act_valid, act_data, act_ready                                         core_clk  400 ps       400 ps
wfill_valid, wfill_data, wfill_ready                                   core_clk  500 ps       500 ps
psum_valid, psum_data                                                  core_clk               400 ps
fault_flag, irq                                                        core_clk               550 ps
psel, penable, pwrite, paddr, pwdata, prdata, pready, pslverr          pclk      2.25 ns      2.25 ns
=====================================================================  ========  ===========  ============

The tile's budgets are derived from the top's distribution. The longest top paths run from an A1 or row load
register in the west strip to the west pins of tile column 3, and from the east pins of tile column 0 to A2. Both
are about 300 um of repeated wire, and with skew and derates they take about 300 ps and 250 ps. Tile inputs go
straight to T0, to the banks and to their gate enables, and tile outputs come straight from T5, and the tile
therefore needs little time at its pins. Each tile input and output is budgeted at 350 ps for the top, which
leaves 1000 - 350 - 30 = 620 ps of the core_clk period in the tile after the 30 ps setup uncertainty. The tile's
outputs must also hold for 30 ps after the edge (a minimum output delay of -30 ps), which the registers of the
east strip need. The same budgets apply in shift mode.


Resets
======

core_rst_n and presetn are asynchronous and active low. Each is synchronized by a two-flop synchronizer (sge_sync)
in its own domain, and a copy of each synchronized reset is made in the other domain. Control flops have a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. Datapath flops have no reset. Both clocks
must run while a reset is asserted. At power-up both resets are asserted together. The SRAM contents survive any
reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Core domain
     - pclk domain
   * - core_rst_n alone
     - All control flops are reset. The run ends, a load is abandoned, slices in flight are dropped and the fill
       buffer is emptied. FILL_PTR, FAULT_STATUS, FAULT_MASK and irq take their reset values. act_ready and
       wfill_ready are low. While the reset is applied the A2 lanes may change. They are zero from the first
       core edge after it ends.
     - Through the copy, CTRL.RUN is cleared, the pclk half of the handshake is cleared and core-domain accesses
       complete with pslverr. The other registers keep their values.
   * - presetn alone
     - Through the copy, the run ends as at a stop and the core half of the handshake is cleared. FILL_PTR,
       FAULT_STATUS and FAULT_MASK keep their values, and the fill port keeps working.
     - All registers take their reset values and pready is low.
   * - both
     - as for core_rst_n
     - as for presetn

The logic behind each port takes its reset from a register after the synchronizer, one edge behind the ready
flops, which take theirs straight from the synchronizer. act_ready, wfill_ready and pready are therefore already
low at the first edge at which their logic is held in reset, and no slice, beat or APB transfer completes on an
edge at which the logic that takes it is being reset. A beat waiting in the fill buffer when the core reset asserts is
lost, and software refills the words it was writing.

Minimum reset length
--------------------

A two-flop synchronizer passes a change of its input within three edges of its clock, one of which may be lost to
a sample taken while the input changes. That is 3 ns for core_clk and 15 ns for pclk. The copy in the other domain
is taken from the synchronized reset and adds up to three edges of the other clock. The copy clears the other
domain's half of the handshake, and it must do so before the domain being reset leaves reset. Otherwise a toggle
left from the old state could be acted on. A synchronized reset is released no earlier than one edge of its clock
after the pin rises.

==================================================  =================  =================
Step                                                core_rst_n         presetn
==================================================  =================  =================
Synchronized reset asserted, at the latest          3 ns               15 ns
Copy asserted, other half cleared, at the latest    3 + 15 = 18 ns     15 + 3 = 18 ns
Reset domain released, at the earliest              length + 1 ns      length + 5 ns
Length needed                                       more than 17 ns    more than 13 ns
==================================================  =================  =================

In the core domain the reset must also cover the nine stages from A0 to A2 after its synchronizer, 3 + 9 = 12 ns,
so that no slice accepted before the reset can still be in the pipeline when it ends, even in a register that
keeps its value. The largest need is 18 ns, for core_rst_n. The minimum length of each reset, alone or together
with the other, is therefore four pclk cycles, 20 ns, with 2 ns of margin.


Clock-domain crossings
======================

Values cross between the domains only by the means listed here. Each crossing path, whether a toggle into its
first synchronizer stage or held data into the register that captures it, is bounded to one period of the
destination clock (1 ns into core_clk, 5 ns into pclk). The data is then stable for the two synchronizer stages
before it is used.

.. list-table::
   :header-rows: 1
   :widths: 30 18 17 35

   * - Crossing
     - Direction
     - Scheme
     - Use
   * - Request toggle
     - pclk to core
     - synchroniser
     - APB access to a core-domain register, CTRL start or stop
   * - Held request (offset, write flag, write data, start configuration)
     - pclk to core
     - qualified
     - captured when the synchronized request toggle changes
   * - Acknowledge toggle
     - core to pclk
     - synchroniser
     - completion of the request
   * - Held response (read data, error)
     - core to pclk
     - qualified
     - captured when the synchronized acknowledge toggle changes
   * - core_rst_n, presetn
     - pin to its domain
     - reset
     - reset synchronizers
   * - Copy of the synchronized core reset
     - core to pclk
     - synchroniser
     - clears CTRL.RUN and the pclk half of the handshake
   * - Copy of the synchronized pclk reset
     - pclk to core
     - synchroniser
     - ends the run and clears the core half of the handshake

A start request carries SET_FIRST, SET_LAST, ROWS_PER_SET and TILE_EN as held data, and the core captures them at
S. While the core half of the handshake is cleared, the acknowledge toggle follows the synchronized request, and
no request is pending in the core. The toggles and the reset copies cross through separate synchronizers, and the
design fixes their order of arrival. After presetn, the request toggle is cleared one pclk edge after the
synchronized pclk reset asserts, which gives the copy (at most three core edges) a full pclk period to reach the
core first. After a core reset, the changed acknowledge leaves the core one edge after the synchronized core reset
that the copy samples, and it cannot reach the pclk side before the copy. A waiting access then completes with
pslverr, and a stale toggle is never taken for a new request or acknowledge.


Floorplan
=========

Tile
----

The planned cell area of a tile is 4,300 um2 (about 27,000 cells), which needs 7,414 um2 at 58% utilization. The
tile's height is an even number of 0.27 um rows, and tiles abutted north to south then meet VSS to VSS. The
planned outline is 80.3 um by 92.34 um (342 rows), or 58.0%. This outline is the planned one. Trial synthesis
replaces the cell area, and the measured outline is recorded with the first full pass.

Inputs enter on the west edge and outputs leave on the east edge, on M4 and M2. The west edge carries 333 pins
(the slice with its valid and bank tag, the row load bus with its strobe, group and bank, the clock, reset, scan
enable and four scan inputs), with the clock pin at its middle. The east edge carries 86 (80 lane bits,
psum_valid, fault_flag and four scan outputs). Inside, the banks and the activation register sit west, the gather
muxes and multipliers in the middle, and the adder trees and output register east.

Top
---

The tile array has four columns and three rows. Rows are abutted, and the three vertical channels between tile
columns are at most 10 um wide. The channels hold only repeaters, clock buffers and the taps that the floorplan
script places, because the stock tap command skips rows narrower than 14 um.

The west strip, about 50 um wide, holds the eight SRAMs in two columns of four. They are flipped to face their pins
east, with room at the pins for hold buffers. The strip also holds the input, broadcast, read and load registers,
the sequencer and the fill logic. The APB and crossing logic sit in the north-west corner, next to the north pins.
The east strip, about 15 um wide, holds the A2 registers next to the east pins.

The planned top is 50 + 4 x 80.3 + 3 x 10 + 15 = 416.2 um wide and 3 x 92.34 = 277.0 um tall, a ratio of 1.50.
Top utilization is the standard-cell area of both levels plus the SRAM area, over the top's core area. It differs
from the utilization that sign-off reports for the top, which counts each tile at its full outline. With
12 x 4,300 um2 of tile cells, about 1,900 um2 of top cells and 8 x 702 um2 of SRAMs, the planned outline gives
51% against the target of 53%. The strip widths are set from the measured areas of the first full pass, keeping
the outline near 3:2.

Measured outline
----------------

The RTL is frozen at commit f509320, and the outlines below come from the first full pass on it. The tile is 328
rows tall, 76.464 um by 88.56 um (6,772 um2). Its height is a multiple of 2.16 um, so that abutted tile rows keep
their M4 pins on the top's tracks. The tile has 30,703 placed cells at 62.2% routed utilization. The top die is
401.38 um by 270.0 um (108,373 um2) with a core of 397.06 um by 265.68 um (105,491 um2), an aspect ratio of 1.49.
The west strip is 51.79 um wide, the channels 8.10 um, and top utilization at placement is 53.0%. The outline
goal follows from these figures. Later RTL changes need a reason from a report, a review finding or a failing
test.

Utilization targets
-------------------

The tile's target of 58% is measured as its outline was derived: the synthesized, scan-swapped cells and the
taps of the tile's floorplan database, over its core, within one point, since the tile's height steps by 2.16 um.
The top's target of 53% is measured in the flat definition above, at placement: the placed standard cells of the
top, twelve times the placed cells of the tile (the area from which the top's outline is sized) and the SRAMs,
over the top's core, within half a point. The floorplan check (scripts/check_floorplan.tcl) fails outside these
bands. It also prints the tile's placed and routed figures and the top's sums at the floorplan and after routing,
for information only: clock tree, repair and hold buffers add to them.

Port cells
----------

The Liberty view of either level gives each input one lumped capacitance and each output one table of
delays, so a wire between a port and its first or last cell lies outside what a view can represent: the
parent's driver sees the wire's capacitance without its resistance. On the release 1.0 top, 13 fF of wire
(about 70 um at the kit's 0.15 to 0.19 fF/um) ahead of wfill_valid's input buffer read the port 4.0 ps too
well for hold at FF and 7.9 ps too badly for setup at SS. The error falls at least linearly with the
wire's capacitance, since the resistive shielding falls with its square, so a bound of 5 um (under 1 fF)
keeps it below 0.6 ps, under a third of the 2 ps that the hand-off checks allow.

Every port of both levels therefore has its cells at its pin: the first cell of each input, the last cell
of each output, and the clock tree's first buffers on each clock port. On the final database, no cell pin
on a port's net lies more than 5 um from the port's pin (as the gap between their shapes), and no port's
routed net is longer than 5 um. A port whose net has no cell (an input that no logic reads) has nothing
to bound. The placement, scan, clock tree and repair stages and the ECO put the cells at the pins and fix
them there, and the floorplan check holds every port to the bound on the final databases.

Top signals over the tiles
--------------------------

Tiles route on M1 to M5, M7 runs vertically, and M8 and M9 carry power. Top signals thus cross a tile row east to
west on M6 alone. A tile row of 92.34 um has 1,442 M6 tracks at the 0.064 um pitch, or 1,081 after the platform's
0.25 layer adjustment. Over tile column k of a row, M6 carries the broadcast and the load bus to the tiles east of
it and the outputs of the tiles west of it. The broadcast is 129 bits (slice and bank tag) plus one valid per
tile, the load bus 195 bits (data, group and bank) plus one strobe per tile, and the outputs 82 bits per tile
(lanes, psum_valid and fault_flag).

===========  =========  ========  =======  =====
Over column  Broadcast  Load bus  Outputs  Total
===========  =========  ========  =======  =====
0            132        198       0        330
1            131        197       82       410
2            130        196       164      490
3            0          0         246      246
===========  =========  ========  =======  =====

With a few tracks for reset, scan enable and the clock trunk, the worst column needs about 500 tracks, 46% of the
1,081. The M8 power straps take the rest of the budget. An M8 strap stacked down to the tile's M5 straps blocks
the M6 tracks under it along the whole row, about (w + 0.064) / 0.064 tracks for a strap of width w. The planned
straps are 1.0 um wide, in VDD and VSS pairs at a 20 um pitch. They block about 34 tracks per pair and about 160
over a row, which leaves 0.75 x (1,442 - 160) = 961 tracks, of which the worst column uses 52%. A smaller strap
pitch is allowed as long as the worst column stays under 60% of what remains. The top's global-route congestion
report and an M6 track count over each row in the first full pass confirm the budget.


Clock tree
==========

core_clk enters on the west edge at mid-height. A trunk runs east along the middle of the array and feeds the
channels, from which branches reach each tile's clock pin at the middle of its west edge. The registers of the west
and east strips are on the top's register tree. Its insertion delay is matched to the tile's insertion delay, taken
from the tile's timing view, and paths from the top into a tile and from a tile to the top see little skew. The
SRAMs join the register tree after the macro tree is built. pclk enters on the north edge and has a small tree in
the north-west corner.


Power grid and IR drop
======================

The tile's grid has M1 and M2 rails under the cell rows and vertical M5 straps, and its supply pins are on M5. The
top routes signals up to M7 and has its mesh on M8 (horizontal) and M9 (vertical). Stacks connect the M8 straps to
the tiles' M5 straps, and to the SRAMs' M4 pins through M5 straps over the SRAMs. The top's standard cells in the
strips and channels have M1 and M2 rails with M5 straps, stacked to M8.

The static IR limit of 3% per rail is divided between the levels, because their drops add. The tile takes 1.0%
(7 mV at 0.70 V) and the top 2.0% (14 mV). The top gets the larger share because its mesh carries the current of
the whole engine from the pads to twelve tiles and eight SRAMs. Both shares are judged at full-load power, with
each SRAM counted at 3 mW. Full-load power is estimated at about 110 mW of cells and 24 mW of SRAMs, about 190 mA
at 0.70 V.

It is assumed that the top is fed at the SoC's bump pads, with VDD and VSS bumps each on a 50 um pitch and 16 um
pads on M9, the two nets offset by 25 um. This is an assumption about the SoC, not a figure taken from it. On the
planned outline it gives 40 pads per net, about 5 mA each. The top's supply pins are placed at those pads, and the
IR result holds only for this feed.


Clock gating and power
======================

Each pipeline stage of the tile is gated by the valid bit of the slice that enters it, and each bank by its load
strobe, through the wrapper sge_clock_gate around the ASAP7 ICG cell. The ICG's test enable is scan_en. Enables are
registered one cycle ahead of the gates that they drive. Operands are held by gated registers when no slice is
valid, and the multipliers then do not toggle. A tile whose TILE_EN bit is clear sees no valid slice, and its
clocks stop at its gates. In the top, the row broadcast and the row load register are gated per row, the A2 lanes
per tile, and loads skip disabled tiles.

The power ratios use the standard-cell power of the final netlists of both levels with extracted parasitics, each
tile copy with its own activity, from the workload, idle and four-tile runs. Idle (weights loaded, no valid input)
must stay at or below 15% of full load, and four enabled tiles at full input rate at or below 45%. If x is the
share of full-load power that does not scale with the number of enabled tiles, the four-tile run gives about
x + (1 - x) 4/12. This stays within 45% only for x <= 17.5%, and an idle share under 15% bounds it at about 43%.
The four-tile run enables tiles 0, 5, 7 and 10 (TILE_EN = 0x4A1). This uses all three row buses and both the
west and the east tile columns, the harder case for the top.


Scan
====

Flops are mapped to DFFHQN cells and swapped by script to SDFH cells of the same drive and threshold voltage,
because the flow's scan replacement fails on ASAP7. SDFH has only an inverted output, and the chains invert at
each stage. Each tile has four chains, declared as scan_in and scan_out ports in its RTL with the outputs tied low
until stitching. The top has nine chains. Chains 0 to 7 are clocked by core_clk, and each concatenates six tile
chains with part of the top's core-domain flops. Chain 8 holds the pclk flops. A synchronizer's first stage feeds
only its second stage in scan as well, which means that no chain ends on a first stage. In shift mode both clocks
run at 100 MHz and scan_en opens the clock gates. The scan shift simulation passes a pattern through each chain of
the final netlists.


First-fault ECO
===============

Release 1.1 is built as a functional ECO on the frozen final database of the top of release 1.0.1, which the
unchanged flow rebuilds. The released and the patched RTL are synthesized with the same script, and Yosys
proves every input of a register, clock gate or macro of one against the other, with registers, macros and ports
as the common inputs (scripts/eco_cones.py). The pins that differ, with the new cells, give the patch. Their cones
are copied into the database back to registers, macros and ports, and gates of the released netlist that no
longer drive anything are swept. The stages save a database each (flow/sge_top_eco1/).

=========  ==================================================================================================
Stage      Work
=========  ==================================================================================================
netlist    fill removed, cones copied, changed pins moved to their new cones, dead gates swept
place      new cells placed beside their loads with every start cell held, clock sinks on a new leaf buffer,
           scan enables on a new buffer beside the nearest scan_en net, new cells moved off the protected
           wires, new flops stitched into the nearest core_clk chain
repair     slew, capacitance and hold repaired on the new nets alone, every released net and cell held, and
           the new and repair cells moved off the protected wires again
access     the wires of nets that the sweep emptied removed, a branch net with a tap on the wire for each
           protected net that gains pins, pin access on the design as it stands
route      changed nets and branches routed, every other net held as fixed metal, with a free track beside
           the protected wires on M3 to M7, with the top's own global router and layer adjustments
splice     the routed nets' wiring spliced into the placed design, each branch's wiring added to its net's
           own, the nets that the sweep emptied removed
mend       rounds of a check of the spliced design and a route again of one routed net of each marker
           between two nets, under a routing obstruction over the marker, until none remains (five at most)
restore    extraction, checked to join every pin of each routed net and of each net with a branch
           (scripts/spef_connected.py), then fill, GDS and views
=========  ==================================================================================================

Every released net that gains a load gets it behind a tap buffer at its driver, and a gate is placed by its loads,
so that a cone gathers at the register that it feeds and only the nets from its sources run far. The new clock
sinks of a leaf hang on a new buffer of that leaf's own kind, or a BUFx12 for more than 24 sinks, driven from the
leaf net itself. A leaf qualifies only if it is reached from core_clk through buffers and inverters alone and
clocks no macro and no register that faces a port, so the leaf buffer's input net, which also feeds the leaves of
port registers, keeps its load and no port register's clock moves. The buffer stands at its sinks' centre, which
keeps the farthest sink's clock slew within 60 ps at TT, and the leaf net reaches it by a branch from its wire.
The new sinks are clocked one leaf buffer later than the released leaves, and hold repair covers the paths into
them. The new scan enables of a scan_en net hang on a new buffer beside that net's nearest sink, a single enable
joins the net itself, and the scan_en port's own net takes none. A scan_en net that gains only new enables keeps
its released wire with a branch, as a protected net does, and new cells stay off the scan_en wires. The route
holds every other net as special wiring, which the detailed router keeps clear of by the spacing rules but not by
the corner rule, so the mend checks the spliced design with every net regular.

The ports' timing runs through the clock trees to the port registers and through the logic between those
registers and the ports, and it moves with any change to the resistance or capacitance of those nets. The ECO
therefore protects the nets of both clock trees and the nets on port paths (the APB inputs aside, whose decode
changes) with a released wire (flow/sge_top_eco1/protect.tcl). No new cell's metal on M1 or M2 comes within the
layer's spacing of a protected wire, so that none is routed again for that. A protected net that gains only pins
of new cells keeps its wire: for the route's session those pins move to a branch net whose other pin is a tap on a
segment of the held wire, with a gap of twice the layer's pitch cut round it, and the splice adds the branch's
wiring to the net's own. On M3 to M7 the routes keep one track free beside the protected wires, within 5 um of
the pins of the nets being routed, so that no new wire runs beside them.

The patch and the ECO's own targets follow from it. They stand as goals of sge_top_eco1, with cells_moved at zero.

==============================================  ========  ===================================================
Figure                                          Patch     Made of
==============================================  ========  ===================================================
released pins moved to new cones                52        busy, pready, pslverr, prdata (18), request (17),
                                                          the request toggle and response (13)
new registers and clock gates                   87        54 tag flops, 13 record flops, 12 flops of the flags'
                                                          copy, 8 clock gates
new gates of the copied cones                   433       the APB decode, the read path and the record
tap buffers                                     189       one for each released net that gains a load
clock leaf buffers                              1         BUFx12 on leaf 15's net, at the centre of the 39
                                                          new clock sinks
scan enable buffers                             2         one BUFx12f for 84 enables, one BUFx4f for 2; a
                                                          single enable joins its net
repair buffers                                  46        32 for slew, 14 for hold
cells added (cells_added)                       758       at most 760 as a goal
gates swept (cells_removed)                     202       at most 220 as a goal, fill aside
start cells moved (cells_moved)                 0         0 as a goal
nets routed again (nets_rerouted)               1,227     at most 1,250 as a goal, as the frozen check counts
                                                          them, the 202 nets that the sweep removed among
                                                          them; the route itself routes 1,021 and 6 branches
==============================================  ========  ===================================================

The nets routed again are the new nets, the released nets that gained or lost a pin (tap inputs, the swept gates'
inputs, the 52 moved pins' old nets), the scan nets at the insertion point, and the 29 released nets, none of them
protected, whose wire runs through a new cell on M1 or M2. The three protected nets and the three scan_en nets
that gain a pin keep their wires, and each gets a routed branch. The new flops form one string of 79 ahead of a
core_clk flop of chain 7, which grows from 296 to 375 top flops. The string takes the flops on the new clock
buffer first and then those behind each clock gate in turn, since a gated flop's clock arrives a gate's delay
later and each scan hop from an earlier to a later clock needs hold buffers. The figures are those of the ECO's
eleventh layout of release 1.1's present patch, the one with the present flow (runs/release_1.1.rst).

Threshold voltages
==================

Cells are mapped to LVT, which may be used without limit. SLVT cells are used on critical paths and make up at
most 35% of the cells at each level, and over both levels with every tile copy counted. The project's SLVT share
script (scripts/check_slvt.tcl) counts the standard cells of class CORE in the final database of each level (taps,
fill and macros are not counted) and fails ``make signoff`` above the limit.


Checksum coverage
=================

The checksum checks the arithmetic of a tile. It covers the gather, the multipliers and the adder trees up to T4,
and the bank contents that they use, since a changed value or position makes z and the column sums disagree. It
does not check which row was loaded into a tile. A fault in the load address path, or software that starts a run
on the wrong sets, loads another set's row with consistent checksum weights, and no flag rises. The configuration
checks at run start (Manaslu-SGE interface specification, CTRL) reject set numbers that would reach rows outside
the 21 sets. The T5 and A2 lane registers and the wires between them lie after the comparison and are not covered.


Verification
============

The reference model in model/ is written in Python. model/gen_cases.py regenerates the case files in tests/cases/,
which are committed with it. For a case named NAME the testbench reads four files with $readmemh.

=============  ==============================================================================================
File           Contents
=============  ==============================================================================================
NAME.cfg.hex   six 32-bit words, one per line (SET_FIRST, SET_LAST, ROWS_PER_SET, TILE_EN, fill beats F,
               slices N)
NAME.fill.hex  F lines of 76 bits, {address (12 bits, bit 11 zero), data (64 bits)}
NAME.act.hex   N slices of 128 bits in acceptance order
NAME.exp.hex   N lines of 972 bits, {fault_flag[11:0], psum_data[959:0]}, the expected A2 outputs per slice
=============  ==============================================================================================

Slice i of a case falls in set SET_FIRST + ((i / ROWS_PER_SET) mod (SET_LAST - SET_FIRST + 1)), and the expected
outputs of disabled tiles are zero.

The self-checking testbench (tb/sge_tb.sv, top module sge_tb, instance dut) compares lanes and flags bit-exactly
with the model. Simulation uses a copy of the kit's fakeram_256x64 model corrected to replace a written word,
because the kit's model ORs the new word into the stored one. The tile's sign-off uses the same testbench with the
instance u_tile_0. The runs are selected by plusargs.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Contents
   * - test=workload
     - All tiles, 16 rows per set, several sets and a slice in each cycle. It prints FIGURE macs_per_cycle, which
       is 384 times the accepted slices divided by the core cycles from the first acceptance to the last, both
       counted, and must reach 384.
   * - test=idle
     - Weights loaded, a run started and no valid input.
   * - test=four_tiles
     - TILE_EN = 0x4A1 at full input rate. Disabled tiles show zero lanes and flags.
   * - test=faults
     - Inconsistent checksum weights in chosen tiles. Flags, FAULT_STATUS, the set-wins rule and irq are
       checked, and a four-tile run that follows checks zero lanes and flags for the disabled tiles.
   * - test=sets
     - Set changes at 4, 12 and 16 rows per set and one-set runs, with the acceptance edges checked against the
       throughput rules.
   * - test=fill_load
     - Fill beats on the edges before, at and after a load's start edge, beats waiting at 12 rows per set, and
       FILL_PTR writes against accepted beats.
   * - test=apb
     - All registers, unmapped offsets, rejected starts, a start during a run and a start while the pipeline
       drains.
   * - test=resets
     - Each reset alone and both together at 20 ns, in mid-traffic, from a random start state and in each cycle
       of a crossing transfer, with accesses in the first cycles after each reset ends.
   * - test=first_fault
     - Release 1.1 only. Faults on the first and last slice of a set, at a bank flip and at the wrap, several
       tiles on one slice, masked tiles, TILE_EN = 0x7FE after a run on other sets, a second fault after a read
       of the record followed by the write-back of that read, a FAULT_MASK write, clears of VALID alone and of
       VALID and OVERFLOW and a read at the capture edge, a stop with faulty slices in flight, and each reset at
       20 ns with reads started at every pclk cycle after it.
   * - test=first_fault_random
     - Release 1.1 only. 40 rounds of random sets, faulty tiles, TILE_EN and rows per set, with reads, clears,
       mask and status writes during traffic and random endings.

In release 1.1 every run also reads FIRST_FAULT wherever it reads the registers, and test=apb takes 0x02C as the
first unmapped offset. The testbench's prediction keeps every record value that the clock crossing allows and
judges each read against them.

An assertion in the testbench checks that each stage's valid falls within the pipeline depth of the last slice.
The project's own scripts cover flat timing across both levels, the scan shift simulation, a four-state reset
simulation (Icarus) in which no control output is unknown after reset and psum_data and fault_flag are zero, the
power ratios, the SLVT share, utilization, channel widths, pin sides and macro orientation.
