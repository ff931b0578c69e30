=====================
Manaslu-SGE interface
=====================

sge_top has two clock domains. The streaming ports, the fault flags and irq belong to core_clk, and the APB
slave belongs to pclk. Edges below are rising edges of the port's clock. A transfer on a valid/ready port takes
place at an edge at which valid and ready are both high. Edge n is the edge that accepts a slice, S the core edge
that starts a run, P the core edge that stops it, L the start edge of a load and L0 = S + 1 that of a run's first
load, as defined in the Manaslu-SGE specification, Loads and sequencer. Each reset must be held for the minimum
length given in the Manaslu-SGE specification, Resets, with both clocks running.


Ports of sge_top
================

.. list-table::
   :header-rows: 1
   :widths: 14 7 7 10 8 54

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - core_clk
     - in
     - 1
     -
     - west
     - Core clock, 1.0 GHz, pin at mid-height.
   * - core_rst_n
     - in
     - 1
     - async
     - west
     - Core reset, active low, synchronized in the core domain.
   * - act_valid
     - in
     - 1
     - core_clk
     - west
     - A slice is offered.
   * - act_data
     - in
     - 128
     - core_clk
     - west
     - Slice, a[i] = act_data[8i+7:8i], signed INT8.
   * - act_ready
     - out
     - 1
     - core_clk
     - west
     - Registered. A slice can be accepted.
   * - wfill_valid
     - in
     - 1
     - core_clk
     - west
     - A fill beat is offered.
   * - wfill_data
     - in
     - 64
     - core_clk
     - west
     - Word to be written at FILL_PTR.
   * - wfill_ready
     - out
     - 1
     - core_clk
     - west
     - Registered. A beat can be accepted.
   * - psum_valid
     - out
     - 1
     - core_clk
     - east
     - A2 register. psum_data and fault_flag belong to a slice.
   * - psum_data
     - out
     - 960
     - core_clk
     - east
     - A2 registers. Lane l = psum_data[20l+19:20l] is column l mod 4 of tile l / 4, in two's complement.
   * - fault_flag
     - out
     - 12
     - core_clk
     - east
     - A2 registers. Bit t is the fault flag of tile t.
   * - irq
     - out
     - 1
     - core_clk
     - north
     - Registered. High while any FAULT_STATUS bit is set whose FAULT_MASK bit is set.
   * - pclk
     - in
     - 1
     -
     - north
     - APB clock, 200 MHz, asynchronous to core_clk.
   * - presetn
     - in
     - 1
     - async
     - north
     - APB reset, active low, synchronized in the pclk domain.
   * - psel, penable, pwrite
     - in
     - 1 each
     - pclk
     - north
     - APB control.
   * - paddr
     - in
     - 12
     - pclk
     - north
     - Byte address. Bits 1:0 are ignored.
   * - pwdata
     - in
     - 32
     - pclk
     - north
     - Write data.
   * - prdata
     - out
     - 32
     - pclk
     - north
     - Registered read data.
   * - pready
     - out
     - 1
     - pclk
     - north
     - Registered.
   * - pslverr
     - out
     - 1
     - pclk
     - north
     - Registered.
   * - scan_en
     - in
     - 1
     -
     - south
     - Scan enable, shift mode only. Held low in func mode.
   * - scan_in
     - in
     - 9
     -
     - south
     - Chain inputs. Chains 0 to 7 are clocked by core_clk and chain 8 by pclk.
   * - scan_out
     - out
     - 9
     -
     - south
     - Chain outputs, tied low until stitching.


Ports of sge_tile
=================

The ports other than the scan ports belong to core_clk. The tile's inputs come from A1 and the row load
register of its row, and its outputs go to A2.

.. list-table::
   :header-rows: 1
   :widths: 14 7 7 10 8 54

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - core_clk
     - in
     - 1
     -
     - west
     - Clock pin at the middle of the west edge.
   * - rst_n
     - in
     - 1
     - core_clk
     - west
     - Synchronous reset, active low, synchronized by the top.
   * - scan_en
     - in
     - 1
     -
     - west
     - Test enable of the clock gates and, after stitching, the scan mux enable.
   * - scan_in
     - in
     - 4
     -
     - west
     - Chain inputs.
   * - act_valid
     - in
     - 1
     - core_clk
     - west
     - Per-tile valid from A1, low for a tile disabled in the run. Captured at T0.
   * - act_bank
     - in
     - 1
     - core_clk
     - west
     - Bank tag of the slice. Captured at T0.
   * - act_data
     - in
     - 128
     - core_clk
     - west
     - Slice from A1, common to the tiles of a row. Captured at T0.
   * - load_en
     - in
     - 1
     - core_clk
     - west
     - The beat on the row load bus is for this tile. It is written into the bank at each edge at which load_en
       is high.
   * - load_bank
     - in
     - 1
     - core_clk
     - west
     - Bank to be written.
   * - load_group
     - in
     - 2
     - core_clk
     - west
     - Group of the beat, 0, 1 or 2 (Manaslu-SGE specification, Weight memory).
   * - load_data
     - in
     - 192
     - core_clk
     - west
     - Row load bus. Bits 191:128 are ignored for group 1.
   * - psum_valid
     - out
     - 1
     - core_clk
     - east
     - T5 valid, high after edge n + 7 for a slice that entered T0 at n + 2.
   * - psum_data
     - out
     - 80
     - core_clk
     - east
     - T5 lanes, lane c = psum_data[20c+19:20c]. Not reset, and meaningful only with psum_valid.
   * - fault_flag
     - out
     - 1
     - core_clk
     - east
     - T5 fault flag, an ungated flop with synchronous reset and D = valid AND mismatch.
   * - scan_out
     - out
     - 4
     -
     - east
     - Chain outputs, tied low until stitching.


Registers
=========

Registers are 32 bits wide and word aligned. Bits outside the fields read as zero and are ignored on writes.
Offsets 0x02C to 0xFFC are unmapped. The pclk-domain registers are CTRL, TILE_EN, SET_FIRST, SET_LAST,
ROWS_PER_SET and ID, and the core-domain registers are STATUS, FILL_PTR, FAULT_STATUS, FAULT_MASK and
FIRST_FAULT. FIRST_FAULT (0x028) is added by release 1.1. In release 1.0.1 offset 0x028 is unmapped, so software
can tell the two releases apart by a read of it, which completes with pslverr on release 1.0.1. ID is the same
in both releases.

CTRL (0x000)
------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 10 58

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - RUN
     - RW
     - 0
     - Writing 1 starts a run and writing 0 stops it. Reads 1 from a completed start until a completed stop, a
       presetn or a core reset.

A write that changes RUN crosses to the core and completes when the core has taken it, at S for a start and at P
for a stop. RUN changes when the write completes. A write that leaves RUN as it is sends nothing. A write of 1
completes with pslverr, leaves CTRL unchanged and starts nothing in any of these cases:

- RUN is already 1 (a start during a run),
- SET_FIRST is greater than SET_LAST, or either is greater than 20,
- ROWS_PER_SET is 0,
- the core domain is in reset.

STATUS (0x004)
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 10 58

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - RUNNING
     - RO
     - 0
     - The core is running (from S to P).
   * - 1
     - LOADING
     - RO
     - 0
     - A load is reading the SRAMs.
   * - 2
     - FILL_FULL
     - RO
     - 0
     - The fill buffer holds a beat.
   * - 12:8
     - SET
     - RO
     - 0
     - Set of the next slice to be accepted.
   * - 16
     - BANK
     - RO
     - 0
     - Bank tag of the next slice to be accepted.

A read returns STATUS as it stood before the core edge that serves it, so LOADING reads 1 at serving edges L + 1
to L + 11, and L0 to L0 + 11 for a run's first load. After a stop, or presetn ending a run, SET and BANK keep their
values until the next start. Writes to STATUS are ignored in the pclk domain and complete without error, with one
wait state, also while the core is in reset.

TILE_EN (0x008)
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 10 58

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 11:0
     - TILE_EN
     - RW
     - 0xFFF
     - Bit t enables tile t. Taken at run start.

SET_FIRST (0x00C), SET_LAST (0x010) and ROWS_PER_SET (0x014)
-------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 10 10 42

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Description
   * - SET_FIRST
     - 4:0
     - SET_FIRST
     - RW
     - 0
     - First set of the run. Taken at run start.
   * - SET_LAST
     - 4:0
     - SET_LAST
     - RW
     - 0
     - Last set of the run, after which the sequence returns to SET_FIRST. Taken at run start.
   * - ROWS_PER_SET
     - 15:0
     - ROWS_PER_SET
     - RW
     - 16
     - Slices per set. Taken at run start.

Any value can be written and read back. The checks are made when a start is written (CTRL).

FILL_PTR (0x018)
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 10 58

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 10:0
     - FILL_PTR
     - RW
     - 0
     - Address of the next fill beat. Bits 2:0 select the SRAM and bits 10:3 the row. Increments with each
       accepted beat and wraps from 2047 to 0.

A read returns FILL_PTR as it stood before the core edge that serves the read.

FAULT_STATUS (0x01C)
--------------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 10 58

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 11:0
     - FAULT
     - RW1C
     - 0
     - Bit t is set at a core edge at which fault_flag[t] (the A2 output) is 1, and is cleared by writing 1.
       Writing 0 leaves a bit as it is.

For a faulty slice accepted at edge n, fault_flag[t] is high after n + 8, FAULT_STATUS bit t is set at n + 9 and
irq rises at n + 10 if FAULT_MASK bit t is set. A write-one-to-clear takes effect at the core edge that serves
it. A disabled tile does not set its bit, because its flag stays zero. A run start does not clear FAULT_STATUS.

FAULT_MASK (0x020)
------------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 10 58

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 11:0
     - MASK
     - RW
     - 0xFFF
     - Bit t lets FAULT_STATUS bit t raise irq.

irq is the registered OR of FAULT_STATUS AND FAULT_MASK, one core edge after either changes.

FIRST_FAULT (0x028)
-------------------

FIRST_FAULT records the first fault since it was last cleared, so that software knows which weight set to reload
and retest. It is added by release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 10 58

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - VALID
     - RW1C
     - 0
     - A fault has been recorded since VALID was last cleared. Writing 1 clears VALID. Writing 0 leaves it.
   * - 1
     - MULTIPLE
     - RO
     - 0
     - More than one counted flag was high for the recorded slice.
   * - 2
     - OVERFLOW
     - RW1C
     - 0
     - A counted flag was high at an edge at which the record held, since OVERFLOW was last cleared. Writing 1
       clears OVERFLOW. Writing 0 leaves it.
   * - 7:4
     - TILE
     - RO
     - 0
     - Lowest tile number among the counted flags of the recorded slice.
   * - 12:8
     - SET
     - RO
     - 0
     - Weight set of the recorded slice.
   * - 16
     - BANK
     - RO
     - 0
     - Bank tag of the recorded slice.

A flag counts at a core edge when fault_flag[t] is 1 before that edge and FAULT_MASK bit t is set, so a tile that
software has masked cannot take the record over again. For a faulty slice accepted at edge n, the flags count at
n + 9, the edge at which they set FAULT_STATUS. At an edge with at least one counted flag:

- if VALID is 0, or a write of 1 to VALID is served at that edge, the record loads the slice. VALID is set,
  MULTIPLE tells whether two or more flags counted, and TILE, SET and BANK are written. OVERFLOW keeps its
  value unless the same write clears it,
- otherwise the record holds and OVERFLOW is set, even if a write of 1 to OVERFLOW is served at that edge.

At an edge without a counted flag, a write clears VALID where its bit 0 is 1 and OVERFLOW where its bit 2 is 1,
and leaves MULTIPLE, TILE, SET and BANK as they are. SET and BANK are the set whose weights the slice was multiplied with and its bank tag, as
STATUS shows them before the slice's acceptance edge n. They do not depend on the run still being active or on
later set changes. In a run, slice j (counted from 0) belongs to set SET_FIRST + floor(j / ROWS_PER_SET), wrapping
from SET_LAST to SET_FIRST, and the bank tag starts at 0 and flips with each set change. A run with one set keeps
bank 0. The table gives the outcome where two requests meet at one core edge.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - At the same core edge
     - Outcome
   * - Write of 1 to VALID and a counted flag
     - The record loads the new slice (a new fault wins over the clear, as in FAULT_STATUS). OVERFLOW is cleared
       only if bit 2 of the write is also 1.
   * - Write of 1 to OVERFLOW alone and a counted flag, with VALID 1
     - The record holds and OVERFLOW stays set (set wins).
   * - Read of FIRST_FAULT and a counted flag
     - The read returns the register as it stood before the edge. The record loads, or OVERFLOW is set, at that
       edge, and the next read shows it.
   * - FAULT_MASK write and a flag
     - The mask as it stood before the edge decides whether the flag counts.
   * - FAULT_STATUS write of 1 and a counted flag of the same tile
     - FAULT_STATUS bit t stays set (set wins) and FIRST_FAULT takes the flag as usual. A FAULT_STATUS write never
       changes FIRST_FAULT.
   * - Core reset
     - FIRST_FAULT is cleared, whatever else arrives. Slices in the pipeline are dropped with their flags.
   * - presetn alone
     - FIRST_FAULT is kept. An access outstanding at the reset is given up as for any core-domain register.
   * - presetn and core reset together
     - FIRST_FAULT is cleared, as for the core reset.
   * - Run start or stop
     - FIRST_FAULT is kept. Slices accepted before a stop still reach A2 and can be recorded.

A read returns FIRST_FAULT as it stood before the core edge that serves the read, and a write of 1 to VALID
takes effect at that edge. After a core reset, an access completes with pslverr until the pclk-domain copy of the
core reset is released. The first read after that returns zero, because no run can have started. presetn alone
leaves the record as it is, so the first read after presetn returns the kept record.

Software is expected to read FIRST_FAULT, reload and retest the named set, and then write the value that it read
back to FIRST_FAULT. That write clears only the VALID and OVERFLOW bits that the read returned as 1, so a fault
counted after the read loads a new record or sets OVERFLOW, unless the read already showed OVERFLOW. OVERFLOW
does not name a set, so when a read shows it, software writes the value back first and then retests every set
in use by the tiles that FAULT_STATUS shows. A tile whose FAULT_MASK bit is clear sets FAULT_STATUS but neither
loads nor overflows the record, so a later write of 1 to its mask bit raises irq with VALID still 0. An access
outstanding at presetn behaves as for every core-domain register: if the core served it before the reset, a
transfer that the master repeats after the reset is served again, so a clear can be applied twice.

ID (0x024)
----------

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 10 58

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 31:0
     - ID
     - RO
     - 0x53470104
     - Identification. Writes are ignored and complete without error.


APB behaviour
=============

The slave follows APB with pready and pslverr. It responds to any cycle in which psel and penable are both high,
whatever came before. pready, prdata and pslverr are registered, and prdata and pslverr are meaningful only
in the cycle in which pready is high. prdata is zero for a read that completes with pslverr.

An access to a pclk-domain register, to STATUS or ID with a write, or to an unmapped offset completes with one
wait state. pready rises at the end of the first cycle of the access phase, and the transfer completes on the next
edge. A CTRL write of 1 that is rejected (see CTRL) also completes with one wait state.

An access to a core-domain register, and a CTRL write that changes RUN, cross to the core by the request and
acknowledge toggles. pready stays low until the acknowledge returns. The number of wait states depends on the
phase of the two clocks and is not fixed, and a start also waits until the core can take it (see Collisions).

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Access
     - pslverr
     - Effect
   * - Unmapped offset, read or write
     - 1
     - none, read data zero
   * - Write to STATUS or ID
     - 0
     - none
   * - CTRL write of 1 that is rejected
     - 1
     - none
   * - Core-domain access, or CTRL write that changes RUN, while the core domain is in reset
     - 1
     - none, read data zero
   * - Core-domain access or CTRL write outstanding when the core reset arrives
     - 1
     - may have taken effect in the core before the reset
   * - Any access while the synchronized pclk reset is asserted
     - (pready low)
     - served after the reset is released

The core domain counts as in reset while the pclk-domain copy of the core reset is asserted.


Streaming interfaces
====================

Activations
-----------

A slice is accepted at edge n when act_valid and act_ready are both high, and act_data is sampled at that edge.
act_valid may be raised or dropped at any edge. psum_valid is high for one cycle after edge n + 8, with the
slice's lanes and flags, for each accepted slice and in the order of acceptance. Slices accepted in consecutive
cycles leave in consecutive cycles.

act_ready is low while the core domain is in reset and while no run is active. Within a run it follows the
sequencer.

- After a start at S, act_ready rises after edge L0 + 14. The first slice is therefore accepted at S + 16 at the
  earliest.
- In a run with one set, act_ready then stays high until the run ends.
- In a run with several sets, the acceptance of the first slice of a set at n starts the load of the following
  set at L = n, and the first slice of the following set can be accepted at L + 12 at the earliest. With
  ROWS_PER_SET of 12 or more, act_ready therefore stays high unless a fill beat waits. With fewer rows it is low
  at each set boundary until L + 12.
- While a fill beat waits in the buffer, act_ready is low at an edge at which the next slice would start a load.
  The beat is written at that edge and act_ready rises after it.
- After a stop at P, act_ready is low. A slice offered at P itself is accepted if act_ready was high.

Partial sums and fault flags
----------------------------

psum_valid is driven by a valid delay line in the top and does not depend on TILE_EN. The lanes of a tile
enabled in the run carry its column sums, sign-extended to 20 bits. The lanes of a disabled tile are zero and its
flag is zero. Outside a core reset the lanes of each tile hold their last value in cycles without psum_valid, and
all lanes are forced to zero at each run start. While the core reset is applied the lanes may change. They are zero
from the first core edge after it ends. fault_flag is zero in any cycle without psum_valid and is cleared at S.
There is no backpressure on the outputs.

Weight fill
-----------

A beat is accepted at edge f when wfill_valid and wfill_ready are both high. It is written to SRAM FILL_PTR[2:0],
row FILL_PTR[10:3], with the value that FILL_PTR held before f, and FILL_PTR increments at f. The write replaces
the whole word. The fill port works whether a run is active or not.

wfill_ready is low while the core domain is in reset and while the one-word buffer is full. It falls after an edge
at which a beat enters the buffer and rises after the edge at which the buffer is written. A beat enters the
buffer when it is accepted at an edge at which a load captures an SRAM address (L to L + 11), and the buffer is
written at the first later edge at which no load address is captured.

No slice or beat is accepted at a core edge at which the core logic is reset. After the core reset ends,
wfill_ready rises after the last edge at which the core logic is held in reset, so the first beat can be accepted
on the first edge at which that logic runs. act_ready stays low until a run starts.


Collisions
==========

The cases below are the points at which two requests meet on one register, memory word or resource.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Fill beat against a load, beat accepted at f <= L - 1
     - The beat is written before the load's first read and is seen by the load.
   * - Fill beat against a load, beat accepted at f = L or during the load (L to L + 11)
     - The beat waits in the buffer and is written after the load's last read. The load does not see it and does
       not wait for it.
   * - Buffered beat against the next load
     - The next load does not start while the beat waits. act_ready is low at the edge at which the
       load-starting slice would be accepted, the beat is written at that edge, and the slice can be accepted one
       edge later. The next load sees the beat. At a run start a waiting beat is written at S, before the first
       load starts at S + 1.
   * - Fill write to a row of the set in use
     - Only the SRAM changes. The tile sees the word at the next load of that set.
   * - New fault against a FAULT_STATUS write-one-to-clear of the same bit on the same core edge
     - The set wins and the bit stays 1. Other bits written with 1 are cleared.
   * - FAULT_MASK write against a change of FAULT_STATUS
     - The order is free. irq follows the two registers one core edge later.
   * - FILL_PTR write against a beat accepted at an earlier edge
     - The beat keeps the address of its acceptance, whether it is written directly or from the buffer.
   * - FILL_PTR write against a beat accepted on the same core edge
     - The beat uses the old pointer and FILL_PTR takes the written value. The increment of that edge is lost.
   * - FILL_PTR read against a beat accepted on the serving edge
     - The read returns the value before the increment.
   * - Configuration (TILE_EN, SET_FIRST, SET_LAST, ROWS_PER_SET) written during a run
     - The new value is stored and reads back at once. It takes effect at the next start.
   * - TILE_EN change during a run
     - Nothing changes until the next start. Loads, per-tile valids and lanes follow the value taken at S.
   * - CTRL start during a run
     - pslverr. CTRL and the run are unchanged.
   * - CTRL start while the pipeline still drains or a load still completes after a stop
     - pready stays low until no load is in progress and A0 to A2 hold no valid slice. The core then takes the
       start at S and the write completes.
   * - CTRL stop during a load
     - act_ready is low after P. The load completes and slices in flight reach the east pins.
   * - CTRL stop in the same cycle as a slice acceptance
     - A slice accepted at P is processed. No slice is accepted after P.
   * - APB access to a core-domain register during the core reset
     - pslverr, read data zero, no effect. A CTRL start is rejected with pslverr and CTRL is unchanged.
   * - APB access in the first pclk cycles after presetn ends
     - pready stays low while the synchronized pclk reset is asserted, two or three pclk edges after presetn
       rises. The access is then served as usual, and registers read their reset values. No access completes
       while the reset is asserted.
   * - APB access in the first pclk cycles after the core reset ends
     - pclk-domain registers are served as usual. A core-domain access or CTRL start completes with pslverr
       while the pclk copy of the core reset is still asserted, and is served as usual after it is released.
       Either outcome can occur in the first 18 ns after core_rst_n rises. An access that completes without
       error has always taken effect.
   * - Streaming ports in the first core cycles after the core reset ends
     - wfill_ready rises after the last edge at which the core logic is held in reset, and a beat can be
       accepted on the next edge. act_ready stays low until a run starts.
   * - presetn alone during a run
     - The pclk registers take their reset values, so CTRL.RUN reads 0. Through its copy the core ends the run
       as at a stop and clears its half of the handshake. FILL_PTR, FAULT_STATUS, FAULT_MASK and irq keep their
       values and the fill port keeps working. A request toggle seen by the core during the reset writes
       nothing.
   * - core_rst_n alone during a run
     - The run ends at once. Slices in flight are dropped and do not reach psum_valid, a load is abandoned and a
       buffered beat is lost. FILL_PTR, FAULT_STATUS and FAULT_MASK take their reset values and irq falls.
       CTRL.RUN is cleared through the pclk copy of the core reset, and an outstanding core-domain access
       completes with pslverr. Other pclk registers keep their values. A new start is needed after the reset.
