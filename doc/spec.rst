Mealhada-SPMV specification
===========================

Mealhada-SPMV multiplies a sparse matrix window by an x window. The matrix arrives in Sliced-ELLPACK
chunks of eight rows, one row per lane. Every cycle the engine takes one slot of eight nonzeros, reads
the eight x entries from eight SRAM banks through a gather crossbar, multiplies and accumulates in eight
FP32 lanes, and writes each finished row into a ping-pong result buffer at its original row index. The
results of a window leave in row order on a 32-bit stream while the next window is computed.

The block is flat, runs at 900 MHz (1.111 ns) at the ASAP7 SS corner, and is one of 64 identical slices
of a sparse-solver accelerator, one per HBM3 pseudo-channel. One 32-byte chunk slot per cycle matches a
7.2 Gb/s pseudo-channel (28.8 GB/s). A second speed grade of the same block runs clk at 1.0 GHz
(1.000 ns), for 8.0 Gb/s parts (32 GB/s, one slot per nanosecond), with the same behaviour, cycle
counts, ports, registers and every other figure below but clk's period in mode func. Ports and
registers are given in the interface description; this document gives the behaviour behind them.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Lanes (LANES)
     - 8 (6 to 8 accepted after trial synthesis)
   * - Rows per window
     - 1 to 256 (WINDOW_ROWS)
   * - x window
     - 2,048 FP32 entries in eight 256x32 banks
   * - Result buffers
     - two 256x32, ping-pong by window
   * - Main clock clk
     - 1.111 ns in mode func (1.000 ns in the 1.0 GHz grade), 10 ns in mode shift
   * - Register clock pclk
     - 10 ns, asynchronous to clk
   * - Peak throughput
     - 8 nonzeros per cycle, for rows of 8 or more nonzeros without bank conflicts
   * - Gather latency
     - 3 cycles without conflicts (limit 5)
   * - Result FIFO depth (DEPTH)
     - 6 entries per lane

Stream format
-------------

A window is processed in two phases. First the x window is loaded as 256 beats of eight FP32 entries
on s_x: beat k carries entries 8k to 8k+7, and entry 8k+b goes to bank b, word k. TLAST marks beat
255. Then the matrix arrives on s_mat as groups of four chunks (32 rows). A group starts with four
header beats, one for each chunk in order, followed by 4L slot beats, where L is the longest row of the
group. Slot beats go chunk 0, 1, 2, 3 for slot 0, then for slot 1, and so on, so slot beat q of a group
is slot q/4 of chunk q mod 4. TLAST marks the last beat of every group, which is the fourth header beat
when L is 0.

.. list-table:: Lane field i, bits [32i+31:32i]
   :header-rows: 1

   * - Beat
     - Content
   * - header
     - [15:0] row length in nonzeros, [23:16] original row index in the window, [31:24] ignored
   * - slot
     - [15:0] BF16 value, [31:16] column offset into the x window
   * - x load
     - FP32 entry 8k+i

Offset bits [2:0] select the bank and bits [10:3] the word. Lane i of chunk c takes slot s only while s
is below its row length. A skipped slot reads no bank and does no arithmetic. A row of length 0
produces no write, and the drain returns +0.0 for every row of the window that was never written. A
window of WINDOW_ROWS rows has G = ceil(WINDOW_ROWS/32) groups. A group may be empty (four header beats
only), and the rows of a group past WINDOW_ROWS are normally given length 0.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - IN
     - spmv_mat_in
     - port register and two-entry input buffer; s_mat_tready comes from a flop
   * - DEC
     - spmv_decoder
     - header capture, slot and chunk counters, per-lane active, first and last flags with the row
       index, bank and word split, pairwise same-bank and same-word matrices, credits, format checks
   * - ISS
     - spmv_gather
     - conflict resolution; each bank's address and chip enable go to the SRAM
   * - RD
     - spmv_gather
     - SRAM read; the bank output register captures rd_out
   * - XB
     - spmv_gather
     - 8x8 crossbar into each lane's operand register
   * - MUL1, MUL2
     - spmv_lane
     - BF16 x FP32 product, rounded to FP32
   * - ADD1 to ADD4
     - spmv_lane
     - accumulator read in ADD1, FP32 add, write at the end of ADD4

A slot's column offset leaves the decoder when the slot enters ISS (cycle 0). Without conflicts the
address is latched by the SRAM at the end of cycle 0, the bank output register captures rd_out at the
end of cycle 1, and the crossbar loads the operand register at the end of cycle 2, so the x operand
reaches the multiplier in cycle 3. This leaves two cycles of the 5-cycle limit unused, for wire if
placement asks for them.

Bank conflicts
--------------

In every ISS cycle each bank serves one word, the word of the lowest-numbered pending lane that maps
to it, and every pending lane that asks for that word is served in the same cycle. Lanes that hit the
same word therefore share the read. If a pending lane is not served, ISS keeps the slot with the served
lanes cleared, and DEC and IN hold. A slot thus takes 1 + max over banks of (distinct words in the bank
- 1) cycles in ISS, and STALLS counts the cycles beyond the first.

The decision is a shallow function of the pending mask and of pairwise matrices (same bank, same
word) that the decoder registers with the slot, so the stall reaches every lane and the decoder in the
cycle in which it is computed. s_mat_tready falls one cycle later, and the input buffer keeps the beat
already in flight.

Example: lanes 0, 1 and 2 read offsets 8, 16 and 8 (bank 0, words 1, 2 and 1), the other lanes are
conflict-free. In the first cycle bank 0 serves word 1 to lanes 0 and 2, in the second word 2 to lane
1. The slot takes two cycles and STALLS grows by one.

Lanes and arithmetic
--------------------

Each lane multiplies the BF16 value by the FP32 x entry into an FP32 product, then adds the product
to its accumulator for that chunk. Four accumulators, one per chunk, let the four interleaved chunks
share the lane. Both operations round to nearest even. A subnormal input is read as zero of the same
sign. The exact result is rounded to a 24-bit significand as if the exponent range were unbounded, and
a rounded result whose exponent is below -126 becomes zero of the same sign. Overflow gives infinity.
Every NaN result is 0x7FC00000 (a NaN input, infinity times zero, or infinities of opposite sign
added). Zero results follow IEEE 754 round to nearest: x + (-x) = +0 and (-0) + (-0) = -0, and a zero
product has the exclusive OR of the operand signs.

A row sums from +0.0 in slot order: the first slot adds its product to +0.0 rather than to the old
accumulator, so a row of one product -0.0 gives +0.0. Since the chunks are interleaved, a lane sees the
same chunk again within a group no sooner than four cycles later, even with stalls, because the three
beats of the other chunks each spend at least one cycle in ISS. The accumulator is read in ADD1 and
written at the end of ADD4, exactly four cycles, so the next read of that chunk sees the write without
forwarding. After a group that an early TLAST cut short, the next group's header beats spend no cycle
in ISS, so that group's first slots can reach a lane in the cycle after the cut slot. This is harmless,
because the first slot of a row reads no accumulator.

The row index travels with the last flag from DEC, because the next group's headers overwrite the
header store before the row's sum is done. At a row's last slot the sum goes to the lane's result FIFO
together with its row index.

Result FIFOs and credits
------------------------

Each lane has a result FIFO of DEPTH entries, and the decoder keeps one credit counter per lane that
starts at DEPTH. A credit is taken when a slot that ends a row of that lane moves from DEC into ISS, and
returned when the writer pops the entry. A slot moves from DEC into ISS only when every lane whose row
ends in it has a credit. Because the check is made there, counting the slot already in ISS, a slot in
ISS never waits for a FIFO entry and the gather latency holds for short rows too. A credit hold is not a
conflict stall and is not counted in STALLS.

The depth follows from the credit loop at the peak rate. With rows of eight nonzeros a group takes 36
cycles (four header beats and 32 slot beats). The four last slots of lane i enter ISS in four
consecutive cycles t to t+3, and their sums are visible in the FIFO from t+9 to t+12. The writer visits
each busy lane once every LANES cycles, so the four entries leave about 8 cycles apart, the last one
up to t+9+7+24 = t+40 for the lane served last. The next group's four last slots of the same lane reach
the DEC to ISS check at t+36 to t+39, when at most three of the four entries have left. Without a hold
the lane then needs 4 + 1 = 5 entries. We use 6, which keeps one entry of margin for the writer's
round-robin phase and lets one of the spare gather stages be used later without a new hold.

Permutation unit
----------------

The writer takes one result per cycle from the lane FIFOs in round-robin order and writes it into the
result buffer of the window being computed, at the row's original index. Each buffer keeps 256
written flags, cleared when the buffer takes a new window. A write to a row whose flag is already set
raises the duplicate error; the row then holds one of the written values, and which one is free. A
result whose row index is at or above WINDOW_ROWS is written but never drained.

The drain reads the buffer of the oldest finished window in row order, rows 0 to WINDOW_ROWS - 1 of
that window, and sends each value on m_res (+0.0 for a row that was never written), with TLAST on
the last row. m_res_tvalid, m_res_tdata and m_res_tlast come from flops, and the data and TLAST
flops load only when a new result moves into the output register.

From release 1.3 the drain also raises the non-finite event. In every cycle in which the output
register holds a result for m_res (m_res_tvalid 1) whose exponent field is all ones, a one-cycle event
flop is set at the next edge. It reads only the output register, so no port path, SRAM output or
lane path gains logic. A result held under backpressure raises the event in every cycle, which STATUS
shows as one bit. Rows at or above WINDOW_ROWS are never drained and never raise it.

Window sequencing
-----------------

The control unit runs four phases: IDLE, LOAD, WAIT and MATRIX.

- IDLE: the engine waits for the synchronized RUN.
- LOAD: s_x_tready is high and the x window is written into the banks.
- WAIT: the engine waits until the window's result buffer is FREE and every credit of the previous
  window has returned, so that no result of the previous window can still be in a lane or FIFO when the
  writer moves to the new buffer. A normal 256-beat load hides this wait.
- MATRIX: s_mat_tready is high until the TLAST of the window's G-th group has been accepted. The input
  stage counts the TLASTs, so beats of the next window are never accepted early.

MATRIX ends when the TLAST of the window's last group has left DEC and ISS holds no slot of the
window. The next LOAD starts in the same step, since the banks are then free. The control unit samples
the synchronized RUN and WINDOW_ROWS only when a LOAD is about to start, so a window whose LOAD has
begun always finishes, and a new WINDOW_ROWS applies from the next window.

Results of window w go to buffer w mod 2. A buffer is FREE, then FILLING from the start of its MATRIX,
then FULL once its MATRIX has ended and every credit has returned (the lanes and FIFOs hold nothing of
its window), then DRAINING, then FREE again once its last row has been read. MATRIX of a window starts
only when its buffer is FREE, so a slow result consumer stalls whole windows and never corrupts one.

The engine is active from the start of LOAD until the last result of its last window has been
accepted on m_res: in any phase but IDLE, while a buffer is not FREE, or while a result read from a
buffer waits in the drain's output registers.

Cycle rule
----------

The reference model predicts the cycle count from the rules below, which the RTL keeps exactly. They
hold with every TVALID and TREADY high. Cycle k runs from rising edge k of clk to edge k + 1; a
register loaded at the end of cycle k shows its new value in cycle k + 1. A handshake in cycle k has
TVALID and TREADY high in cycle k.

1. Window start. In a cycle in which the phase is IDLE, or in which MATRIX ends (rule 10), the engine
   starts a window if the synchronized RUN is 1 and the engine is armed. It samples WINDOW_ROWS and the
   phase is LOAD from the next cycle. The engine is disarmed by a reset of clk and armed again in any
   cycle in which the synchronized RUN is 0.
2. LOAD. s_x_tready is high in every LOAD cycle. Beat b (counted from 0) accepted in cycle k is written
   into word b of the banks at the end of cycle k + 1. A beat with TLAST ends the phase: WAIT follows
   from cycle k + 1. A beat 255 without TLAST ends the writes; later beats are accepted and dropped up to
   and including the next TLAST.
3. WAIT. In cycle k, if the window's buffer is FREE and every lane credit is at DEPTH, the phase is
   MATRIX from cycle k + 1 and the buffer is FILLING with its flags cleared. The first WAIT cycle is the
   one after the last x handshake.
4. Matrix port. s_mat_tready is high in cycle k when the phase is MATRIX in cycle k, fewer than G TLAST
   handshakes of this window came before cycle k, and the input buffer held fewer than two beats at the
   start of cycle k. A beat accepted in cycle k is in the input buffer from cycle k + 1.
5. IN to DEC. DEC advances in cycle k if it is empty or its slot moves to ISS in cycle k (rule 6). When
   DEC advances and the input buffer is not empty, its oldest beat is taken and decoded. A slot beat
   loads DEC at the end of cycle k, even when no lane is active in it. A header beat writes the header
   store at the end of cycle k and leaves DEC empty, and so does a dropped beat.
6. DEC to ISS. In cycle k the slot in DEC moves into ISS when ISS is empty or every pending lane of the
   slot in ISS is served in cycle k, and every lane whose row ends in the DEC slot has a credit. A lane's
   credit count in cycle k + 1 is its count in cycle k, less one if such a move took its credit, plus
   one if the writer popped its FIFO in cycle k.
7. ISS. A slot's pending mask starts as its active lanes. Served lanes leave the mask at the end of the
   cycle (see Bank conflicts). A slot with no pending lane leaves after one cycle.
8. Lane. A lane served in cycle k loads its operand register at the end of cycle k + 2. If the slot is
   the last of the lane's row, the sum enters the lane's FIFO at the end of cycle k + 8 and can be popped
   from cycle k + 9.
9. Writer. A round-robin pointer p is 0 after reset. In cycle k the writer pops the first lane with a
   FIFO entry in the order p, p + 1, ..., p + LANES - 1 (mod LANES) and sets p to that lane plus one (mod
   LANES). With no entry, p keeps its value. The result is written into the buffer at the end of cycle
   k + 1.
10. MATRIX end. MATRIX ends in cycle k if the window's G TLAST handshakes came before cycle k and, in
    cycle k, the input buffer, DEC and ISS are all empty. Rule 1 then applies in cycle k.
11. FULL. In cycle k a FILLING buffer whose MATRIX ended before cycle k, with every lane credit at
    DEPTH, is FULL from cycle k + 1.
12. Drain. Buffers are drained in window order. In a cycle k in which the drain is idle and the next
    buffer is FULL, the buffer is DRAINING from cycle k + 1, and the drain reads rows 0 to WINDOW_ROWS - 1
    of its window in cycles k + 1, k + 2 and so on. The row read in cycle j is on m_res in cycle j + 2.
    The drain is idle, and the buffer FREE, from the cycle after its last read. With m_res_tready low the
    reads pause so that no result is lost; with it high they never pause.
13. Count. The cycle count N runs from the cycle of the first x handshake to the cycle of the last
    result handshake, both included.

For example, one window of 32 rows of length 8 without conflicts starts its LOAD in cycle 0 and takes
x beats in cycles 0 to 255. WAIT is cycle 256 and MATRIX starts in cycle 257. Matrix beats are taken
in cycles 257 to 292 (four headers and 32 slots). The header beats are taken from the input buffer in
cycles 258 to 261, and the slot beats are in DEC in cycles 263 to 294 and in ISS in cycles 264 to 295.
The first sums (slot 7 of chunk 0, in ISS in cycle 292) can be popped from cycle 301, and the writer
takes the 32 results in about as many cycles. The buffer is then FULL, the drain reads 32 rows, and the
last result leaves about 35 cycles after the last pop. The reference model gives the exact figure for
every case.

Errors
------

A group always ends at its TLAST, so a framing error never spreads to the next group. Beat b of a
group is a header for b below 4, and slot beat b - 4 after that. If TLAST comes early (on a header beat
before the fourth, on the fourth with L above 0, or on a slot beat before beat 4 + 4L - 1), the group
ends there, a row whose last slot did not arrive writes nothing, and the format error is set. If TLAST
comes late, beats after 4 + 4L are dropped up to TLAST and the format error is set. The x load likewise
ends at TLAST or at beat 255, whichever comes first, drops beats up to TLAST, and sets the x format error
if the two differ. Words of the banks that a short load did not write keep their old values.

An active lane whose offset is 2,048 or more sets the offset range error and reads offset mod 2,048.
A second write to one row of a window sets the duplicate error. The errors are reported through STATUS
and never stop the engine. From release 1.3 a result sent on m_res that is an infinity or the NaN
sets STATUS bit 6 (nonfinite) in the same way.

Registers and crossings
-----------------------

The register file (CTRL, WINDOW_ROWS, STATUS, STALLS) runs on pclk. RUN crosses to clk through a
two-flop synchronizer. WINDOW_ROWS crosses as a bus that is stable whenever RUN is 1, and the clk side
samples it only at a window start, when its synchronized RUN is 1.

From clk to pclk a four-phase request and acknowledge carries events, not levels. The pclk side
raises the request. The clk side answers with the error bits set (the non-finite event among them
from release 1.3) and the conflict-stall cycles counted since its last answer, zeroes its own counts
in the same cycle, and adds the engine's active level. The pclk side ORs the bits into its STATUS,
adds the count into its STALLS (saturating) and keeps the active level. A clear of STATUS or STALLS therefore acts at once, and reads never wait on the
clk domain. Rounds run back to back and take six pclk cycles each. The request rises at a pclk edge,
the acknowledge passes a two-flop synchronizer, the request falls, the acknowledge falls and the
synchronized acknowledge clears, so round starts are exactly 60 ns apart.

STATUS busy is the active level of the last round, or a CTRL write whose round has not come yet: it
shows from a RUN write until a round that began after the write has arrived, and stays while the engine
is active. Software that clears RUN and waits for busy to fall therefore knows that the last window's
results have all been delivered on the result stream.

Resets and modes
----------------

Each clock has its own reset, rst_n for clk and presetn for pclk, both asynchronous at the port. A
two-flop synchronizer in each domain gives the synchronous reset of that domain, and every functional
flop uses it, since ASAP7 scan flops have no asynchronous reset. In scan_mode the synchronizers are
bypassed. A reset must stay low for the synchronizer depth plus two edges of both clocks, 40 ns, so
that each domain also sees a reset of the other.

A reset of clk alone clears the engine: phases, buffers, FIFOs, credits and the crossing's clk half,
which drops the events that it held.
While the synchronized rst_n is asserted, s_mat_tready, s_x_tready and m_res_tvalid are 0: each is the
AND of its flop with the synchronized reset, so they change only after a clk edge and no transfer is
accepted by logic in reset. After the reset the engine stays idle until software writes RUN 0 then 1,
and the next event round sets STATUS bit 1 (clk reset seen).

A reset of pclk alone returns the registers to their reset values. RUN is cleared first and
WINDOW_ROWS one pclk cycle later, so the clk side, which sees RUN fall within three clk cycles, never
samples WINDOW_ROWS while it changes. The engine stops at the end of its current window.
s_apb_pready is 0 while the synchronized presetn is asserted, so an access in the first cycles after
the reset waits instead of being lost. Events of a round that is in flight when either side is reset
may be lost, since the registers that would show them are reset too.

While the other side's synchronized reset is asserted, each side holds its half of the handshake
idle. After a reset of clk alone the clk side answers only a request that it has first seen low, so a
round can never deliver a stale or partly reset payload.

Modes are func and shift. In shift, scan_en and scan_mode are 1 and both clocks run at 100 MHz.
Functional mode holds scan_en at 0. Shift mode times it as an input with 4 ns of the 10 ns period
against clk and a minimum of 0 against both clocks, so that its buffered tree to every SE pin and
test enable meets the shift budget, and the hold check at the flops and clock gates of each clock.
Eight scan chains each hold flops of one clock only: seven for clk and one for pclk. Clock gates
(spmv_clock_gate on ICGx1_ASAP7_75t_R) gate each lane, the header store and the register file, with
scan_en on the test enable. Every gate's enable includes its domain's synchronized reset, because a
synchronous reset does nothing behind a closed gate.

Memories
--------

All ten memories are the kit's fakeram7_256x32 (8.36 x 42.0 um, single port, pins on one long side on
M4, typical timing only, 218 ps from clock to output). Eight are the x banks and two the result
buffers, each behind spmv_sram_256x32. Because the macro has a typical view only, the constraints
derate it by 10% at every corner, and every slack on a path through an SRAM is an estimate, as are
power and IR drop. The kit's behavioural model ORs a write into the old word and
returns X after a cycle without a read, so the project simulates with its own model, which writes
plainly. No logic uses rd_out except in the cycle after a read.

Floorplan
---------

The data moves west to east. Inputs and the decoder sit in a west column, the eight x banks form a
row along the north edge of the middle, the crossbar fills a band below them, the eight lanes stand
side by side below the crossbar with lane i under bank i, and the permutation unit and both result
buffers sit in an east column beside the result pins. Bank pairs face each other across a shared pin
channel (MY and R0), which holds their address, write data and output registers. APB logic and the
scan and clock pins are on the south edge near the middle.

Signals use M1 to M7. Every third M7 track is kept free across the whole block for buses that cross
the slice, so the floorplan puts an obstruction on each of those tracks, and M7 power is single-track
wires on free tracks where M8 straps cross M6 straps. M8 and M9 carry power, and the block's supply
pins are on M9. Each SRAM gets M5 straps over its M4 supply pins.

The core is sized from the synthesized netlist with scan flops plus the macros, at a starting
utilization of 46% and an aspect ratio of 1.4:1 with the long side east to west. The plan estimated
38,500 synthesized cells (3,300 a lane and 8,000 for the front end) and about 48,000 after placement,
the clock tree and repair. At about 0.146 um2 a cell (5,600 um2) plus 3,511 um2 of macros that gave a
core near 19,800 um2, about 166 x 119 um.

The measured counts of the frozen RTL (commit 3fea47f, runs 05 and 06) replace the estimate. It
synthesizes to 53,232 cells plus the ten macros: 4,282 in each lane and 14,231 in the front end (input
stage, decoder, gather and x load). The standard cells take 7,956.5 um2 with scan flops and the macros
3,511.2 um2. At 46% that needs 24,930 um2 of core, and the nearest outline on the row and track grid is
a core of 187.488 x 132.840 um (46.04%) inside a die of 191.808 x 137.160 um, with 2.16 um from the die
edge to the core. Placement, the clock tree and repair then add about 9,000 cells, and run 06 has
55,738 cells after placement and 62,190 at sign-off. The lane count stays at eight at this size,
because fewer lanes lose more throughput than cells (run record Lane count after trial synthesis).

The bank row takes 8 x 8.36 um of SRAM width plus three pin channels of about 18 um between the
facing pairs, about 125 um in all, which leaves a west column of about 22 um for the input stage and
decoder and an east column of about 25 um for the result buffers and the permutation unit. The
lanes, 4,282 cells each in synthesis, stand in columns of about 17 um under their banks. After the clock
tree and hold repair the standard cells fill about 50% of the core.
