Mealhada-SPMV interface
=======================

The block ``mealhada_spmv`` has three AXI4-Stream ports on clk and an APB register port on pclk. The
x window arrives on s_x and the matrix chunks on s_mat, both on the west edge, and each window's
results leave in row order on m_res on the east edge. Software starts and stops the engine, sets the
window size and reads errors and conflict stalls through four registers. The clocks, the two resets,
the APB port and the scan ports are on the south edge.

clk runs at 1.111 ns in mode func and 10 ns in mode shift, and pclk at 10 ns in both modes. The two
clocks are asynchronous. The budget column gives the part of the clock period that is used outside
the block in mode func (input or output delay). In mode shift every port has 40% of 10 ns (4 ns) in
each direction.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 7 6 10 6 30

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget in func
   * - s_mat_tdata
     - 256
     - in
     - clk
     - west
     - 610 ps input delay
   * - s_mat_tvalid
     - 1
     - in
     - clk
     - west
     - 610 ps input delay
   * - s_mat_tlast
     - 1
     - in
     - clk
     - west
     - 610 ps input delay
   * - s_mat_tready
     - 1
     - out
     - clk
     - west
     - 610 ps output delay
   * - s_x_tdata
     - 256
     - in
     - clk
     - west
     - 500 ps input delay
   * - s_x_tvalid
     - 1
     - in
     - clk
     - west
     - 500 ps input delay
   * - s_x_tlast
     - 1
     - in
     - clk
     - west
     - 500 ps input delay
   * - s_x_tready
     - 1
     - out
     - clk
     - west
     - 500 ps output delay
   * - m_res_tdata
     - 32
     - out
     - clk
     - east
     - 440 ps output delay
   * - m_res_tvalid
     - 1
     - out
     - clk
     - east
     - 440 ps output delay
   * - m_res_tlast
     - 1
     - out
     - clk
     - east
     - 440 ps output delay
   * - m_res_tready
     - 1
     - in
     - clk
     - east
     - 440 ps input delay
   * - s_apb_paddr
     - 8
     - in
     - pclk
     - south
     - 4 ns input delay
   * - s_apb_psel
     - 1
     - in
     - pclk
     - south
     - 4 ns input delay
   * - s_apb_penable
     - 1
     - in
     - pclk
     - south
     - 4 ns input delay
   * - s_apb_pwrite
     - 1
     - in
     - pclk
     - south
     - 4 ns input delay
   * - s_apb_pwdata
     - 32
     - in
     - pclk
     - south
     - 4 ns input delay
   * - s_apb_prdata
     - 32
     - out
     - pclk
     - south
     - 4 ns output delay
   * - s_apb_pready
     - 1
     - out
     - pclk
     - south
     - 4 ns output delay
   * - s_apb_pslverr
     - 1
     - out
     - pclk
     - south
     - 4 ns output delay
   * - clk
     - 1
     - in
     - 
     - south
     - 1.111 ns (func), 10 ns (shift)
   * - rst_n
     - 1
     - in
     - clk
     - south
     - asynchronous, active low, at least 40 ns
   * - pclk
     - 1
     - in
     - 
     - south
     - 10 ns
   * - presetn
     - 1
     - in
     - pclk
     - south
     - asynchronous, active low, at least 40 ns
   * - scan_en
     - 1
     - in
     - clk, pclk
     - south
     - 0 in func, 4 ns input delay in shift
   * - scan_mode
     - 1
     - in
     - clk, pclk
     - south
     - 0 in func, 1 in shift
   * - scan_in
     - 8
     - in
     - clk, pclk
     - south
     - unused in func, 4 ns input delay in shift
   * - scan_out
     - 8
     - out
     - clk, pclk
     - south
     - not meaningful in func, 4 ns output delay in shift

Bit i of scan_in and scan_out is the input and output of scan chain i. Seven chains hold clk flops and
one holds the pclk flops. The chains are stitched by the flow's scan insertion, which records which
chain is on pclk, and scan_out is tied low in the RTL before that step. In mode shift scan_en and
scan_mode are 1 and both clocks run at 10 ns. scan_mode bypasses the reset synchronizers, so both must
be 0 in mode func.

Registers
---------

The registers are 32 bits wide, on pclk, at byte offsets of s_apb_paddr.

.. list-table::
   :header-rows: 1
   :widths: 8 14 16 12 50

   * - Offset
     - Name
     - Access
     - Reset value
     - Bits
   * - 0x00
     - CTRL
     - RW
     - 0x0000_0000
     - [0] RUN. [31:1] read 0, writes ignored.
   * - 0x04
     - WINDOW_ROWS
     - RW
     - 0x0000_0100
     - [8:0] rows per window, 1 to 256. [31:9] read 0.
   * - 0x08
     - STATUS
     - RO, W1C
     - 0x0000_0000
     - [0] busy (RO). [6:1] events (W1C), see below. [31:7] read 0. Bit 6 comes with release 1.3
       and reads 0 in releases 1.0 to 1.2.
   * - 0x0C
     - STALLS
     - RO, write clears
     - 0x0000_0000
     - [31:0] conflict stall cycles, saturating at 0xFFFF_FFFF. Any write clears it, whatever the data.

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 8 18 64

   * - Bit
     - Name
     - Set when
   * - 0
     - busy
     - the engine is active, or CTRL was written and no event round that began after the write has
       arrived yet (a round that begins at the write's own pclk edge does not count)
   * - 1
     - clk reset seen
     - the clk side has been reset since the bit was last cleared
   * - 2
     - format
     - a matrix group ended at a TLAST that was not its beat 4 + 4L - 1
   * - 3
     - offset range
     - an active lane carried a column offset of 2,048 or more
   * - 4
     - duplicate row
     - a row of a window was written a second time
   * - 5
     - x format
     - an x load ended at a TLAST that was not beat 255, or beat 255 came without TLAST
   * - 6
     - nonfinite (release 1.3)
     - m_res presented a result whose exponent field (bits 30:23) is all ones, an infinity or the
       NaN

A power-on reset is a reset of clk too, so bit 1 reads 1 soon after power-on, once the first round
has run. Software clears it when it starts the engine.

Streams
-------

All three streams follow the AXI4-Stream handshake on the rising edge of clk. A beat is transferred
in a cycle in which TVALID and TREADY are both 1. Once a source raises TVALID it must keep TVALID,
TDATA and TLAST unchanged until the transfer, and it must not wait for TREADY before raising TVALID.
The block keeps the same rule on m_res. Every TREADY and m_res_tvalid of the block comes from a flop
(ANDed with the synchronized rst_n), never from the other side's TVALID or TREADY in the same cycle.
m_res_tdata and m_res_tlast change only at a clk edge after which m_res_tvalid is 1, so while
m_res_tvalid is 0 they keep the values of the last beat presented. A reset of clk is the exception,
since it clears m_res_tlast and may load m_res_tdata with a result that the reset then discards.
m_res_tdata is undefined from power-on until the first beat.
TVALID may be low between any two beats. There is no TKEEP, TSTRB, TID, TDEST or TUSER, and every
byte of TDATA is data.

.. list-table:: TLAST
   :header-rows: 1
   :widths: 12 60

   * - Stream
     - TLAST marks
   * - s_x
     - beat 255 of the x load, the last beat of the window's x entries
   * - s_mat
     - the last beat of every group (the fourth header beat when the group has no slot beats)
   * - m_res
     - row WINDOW_ROWS - 1, the last result of the window

Beat formats
~~~~~~~~~~~~

A window is processed in two phases. First the x window of 2,048 FP32 entries is loaded as 256 beats
on s_x, where beat k carries entries 8k to 8k + 7 and lane field i holds entry 8k + i. Then the matrix
arrives on s_mat as G = ceil(WINDOW_ROWS / 32) groups of four chunks of eight rows. A group is four
header beats, one per chunk in order, followed by 4L slot beats, where L is the longest row of the
group. The slot beats go chunk 0, 1, 2, 3 for slot 0, then for slot 1, and so on. Lane field i of a
256-bit beat is bits [32i+31:32i], and lane i of every chunk carries one row.

.. list-table:: Lane field i
   :header-rows: 1
   :widths: 12 60

   * - Beat
     - Content
   * - x load
     - [31:0] FP32 entry 8k + i
   * - header
     - [15:0] row length in nonzeros, [23:16] original row index in the window, [31:24] ignored
       (sent as zero)
   * - slot
     - [15:0] BF16 value, [31:16] column offset into the x window
   * - result
     - m_res_tdata[31:0] is the FP32 result of one row

Lane i takes slot s of its row only while s is below the row's length. A skipped slot reads no bank,
does no arithmetic and sets no error, so the content of its field does not matter. A row of length 0
produces no write. The offset selects bank offset[2:0] and word offset[10:3]. Rows are normally
sorted by length so that L is close to every row's length, but the block does not depend on it, and
rows of a group past WINDOW_ROWS are normally given length 0.

For example, chunk 0 of a group has this header beat and this first slot beat (s_mat_tdata from lane 7
down to lane 0 is 0x000C0000_003D0003_005A0007_00050008_00210008_00C80008_00040009_00110009 for the
header).

.. list-table::
   :header-rows: 1
   :widths: 6 14 30 14 36

   * - Lane
     - Header field
     - Row
     - Slot 0 field
     - Slot 0
   * - 0
     - 0x0011_0009
     - index 17, 9 nonzeros
     - 0x0123_3F80
     - 1.0 at offset 291, bank 3 word 36
   * - 1
     - 0x0004_0009
     - index 4, 9 nonzeros
     - 0x0005_C000
     - -2.0 at offset 5, bank 5 word 0
   * - 2
     - 0x00C8_0008
     - index 200, 8 nonzeros
     - 0x0400_3F00
     - 0.5 at offset 1,024, bank 0 word 128
   * - 3
     - 0x0021_0008
     - index 33, 8 nonzeros
     - 0x07FF_4040
     - 3.0 at offset 2,047, bank 7 word 255
   * - 4
     - 0x0005_0008
     - index 5, 8 nonzeros
     - 0x0123_3FC0
     - 1.5 at offset 291, bank 3 word 36
   * - 5
     - 0x005A_0007
     - index 90, 7 nonzeros
     - 0x000A_4000
     - 2.0 at offset 10, bank 2 word 1
   * - 6
     - 0x003D_0003
     - index 61, 3 nonzeros
     - 0x0064_BF80
     - -1.0 at offset 100, bank 4 word 12
   * - 7
     - 0x000C_0000
     - index 12, empty
     - 0x0000_0000
     - skipped

Lanes 0 and 4 read the same word and share the read, and lane 7 is skipped, so this slot takes one
cycle. The entry at offset 291 is lane field 3 of x beat 36. Row 12 is never written by this chunk and
reads +0.0 on m_res unless another row of the window carries index 12. If the other chunks of the
group are no longer than chunk 0, L is 9 and the group has 4 + 36 = 40 beats with TLAST on the last.

Ready and valid
~~~~~~~~~~~~~~~

s_x_tready is 1 only while the engine is in its LOAD phase, from the start of a window until the x
load's TLAST has been accepted. s_mat_tready can be 1 only in the MATRIX phase, until the TLAST of the
window's G-th group has been accepted. It also falls while the engine holds on bank conflicts or
result credits. Beats of the next window wait at the port, so a source can offer them at once.
While the synchronized rst_n is asserted, s_x_tready, s_mat_tready and m_res_tvalid are 0. The exact
cycles are given by the cycle rule in the Mealhada-SPMV specification (section Cycle rule).

Each window's results leave as one packet on m_res, rows 0 to WINDOW_ROWS - 1 in order, with TLAST on
row WINDOW_ROWS - 1. WINDOW_ROWS here is the value sampled when that window started. A row that was
never written in the window reads +0.0 (0x0000_0000). A result whose row index is WINDOW_ROWS or more
is written into the buffer but never sent. Packets leave in window order, and window w drains while
window w + 1 is computed. A slow consumer holds m_res_tvalid high with the same
beat. Once both buffers are taken, the next window waits before its matrix phase, so no result is
lost or mixed.

Operation
---------

After reset, software writes WINDOW_ROWS if 256 rows is not wanted, then writes CTRL with RUN 1. While
RUN is 1 windows run back to back. Each takes one x load, then its G groups, and the next window's
x load can begin as soon as the last group has passed the gather stage, while the previous results
drain. The engine samples RUN and WINDOW_ROWS only when a window is about to start. A window that has
started always finishes. It waits for its 256 x beats and its G groups for as long as they take, and
only a reset of clk abandons it.

To stop, software writes RUN 0 and polls STATUS until busy is 0. The current window then finishes,
no new one starts, and busy falls once the last result of the last window has been accepted on m_res,
however long m_res_tready stays low. A window that starts waits for its beats, so the sources must
supply every window that starts, including one that starts in the three clk cycles that the RUN 0
write takes to reach clk. To end after a given window, software clears RUN before that window's
matrix phase ends. After a reset of clk alone, and after power-on, the engine starts only when it
has seen RUN at 0 and then 1. Writing RUN 0 then 1 is therefore the way to restart after a clk reset.

Register port
-------------

The APB port has zero wait states. s_apb_pready is 1 at all times except during a pclk reset, so every
access completes in its first access cycle (PSEL and PENABLE high). A write
takes effect at the pclk edge that ends the access. s_apb_prdata and s_apb_pslverr are valid in that
cycle. s_apb_pready is 0 while the synchronized presetn is asserted and for one pclk cycle after,
because WINDOW_ROWS leaves reset one cycle after the other registers. An access in those cycles
waits.

An access answers with s_apb_pslverr 1 and changes no register in these cases:

- any s_apb_paddr other than 0x00, 0x04, 0x08 or 0x0C, unaligned addresses included
- a WINDOW_ROWS write of a value outside 1 to 256, with all 32 bits compared
- a WINDOW_ROWS write while RUN is 1

A refused read returns 0. Every other access answers with s_apb_pslverr 0.

WINDOW_ROWS is stable whenever RUN is 1 because of the last case. To change the size, software
clears RUN and writes WINDOW_ROWS. The clk side sees RUN fall within three clk cycles, well before the
next APB access, so the write can follow in the very next access and the new size applies from the
next window that starts.

STATUS and STALLS
~~~~~~~~~~~~~~~~~

The engine's events reach the registers in event rounds. The pclk side requests a round and the clk
side answers with the events since its last answer: the error bits set, the conflict stall cycles
counted and the engine's active level. The pclk side ORs the bits into STATUS, adds the count into
STALLS and keeps the active level for busy. Rounds run back to back and take six pclk cycles each, so
an event shows in the registers within two rounds (120 ns) of happening. Reads never
wait on clk, and a clear acts at once. The clk side keeps every event that arrives while it answers,
for this round or the next, so no event is lost outside a reset.

Bits 1 to 6 of STATUS are W1C. A write of 1 clears the bit and a write of 0 leaves it. Writes to bit 0
are ignored. STALLS counts the cycles in which a slot is held at the gather stage by a bank conflict,
beyond the first cycle of the slot. A slot costs the largest number of distinct words asked of one of
its banks, less one. Holds for result credits are not counted. STALLS saturates at 0xFFFF_FFFF and is
cleared by any write to it.

The nonfinite bit lets a solver stop a diverging iteration without scanning the results. The event
is taken from m_res itself, in every cycle in which m_res_tvalid is 1 and m_res_tdata has an
exponent field of all ones, so it can come before the beat is taken, as AXI4-Stream commits a beat
once TVALID is up. A result held on m_res with m_res_tready low raises the event again in every cycle,
so a clear while it is held is followed by the bit again within two rounds. Only rows 0 to
WINDOW_ROWS - 1 leave on m_res, so a result written at a row index of WINDOW_ROWS or more never sets
the bit, and a row that was never written leaves as +0.0. The largest finite value (0x7F7FFFFF) and
results flushed to zero leave the bit clear. The event travels in the rounds like format or duplicate
row, so it shows in STATUS within two rounds (120 ns) of the beat.

busy is the active level of the last round, or 1 after a CTRL write until a round that began after
the write has arrived. The engine is active from the start of a window until the last result of its
last window has been accepted on m_res. Software that clears RUN and then sees busy at 0 knows that the
engine is idle and that every result has been delivered.

Throughput and cycle count
--------------------------

At peak the engine takes one slot beat per cycle, or eight nonzeros per cycle, for rows of eight or
more nonzeros without bank conflicts. Header beats, x loads, conflict stalls and credit holds add
cycles. The x load is not hidden, because the banks are written only between windows. The
testbench's peak run prints ``FIGURE peak_nnz_per_cycle P``, the nonzeros of one conflict-free window
whose rows all have one length of at least 8, divided by the cycles from the first to the last slot
beat less the header beats in that span. The specification's limit is P of at least 8.

The workload run holds every TVALID and TREADY high over several windows and prints ``FIGURE cycles N``
and ``FIGURE model_cycles M``. N counts the cycles from the first accepted x beat to the last result
beat, both included, and M is the reference model's prediction from the cycle rule. The
specification's limit is N within 2% of M. Every short run aimed at one part of the rule must give N
equal to M exactly.

Where requests meet
-------------------

The table lists every case in which two requests can meet on one address or resource, with the
outcome. The sections below give the detail.

.. list-table::
   :header-rows: 1
   :widths: 40 50

   * - Case
     - Outcome
   * - Lanes of one slot on one word of one bank
     - one shared read, no stall
   * - Lanes of one slot on one bank, different words
     - the slot is held one cycle for each extra word in its busiest bank, counted in STALLS
   * - Two results for one row in one window
     - the duplicate row bit is set, and which value stays is free
   * - RUN or WINDOW_ROWS written during a window
     - the window finishes and the change applies from the next window start (a WINDOW_ROWS write
       while RUN is 1 is refused)
   * - RUN written so that it reaches clk within three clk cycles of a window start
     - whether one more window starts is free
   * - CTRL write in the cycle a round arrives
     - busy shows 1 until a round that began after the write has arrived
   * - STATUS W1C write in the cycle an event arrives (bits 1 to 6)
     - the arriving event is kept (the bit stays set)
   * - STATUS W1C of bit 6 while a non-finite result waits on m_res with m_res_tready low
     - the bit clears and is set again by the next round, since the held result raises the event in
       every cycle
   * - reset of clk with a non-finite event that has not reached STATUS
     - the event is dropped with the other events that the clk side holds. A bit 6 that STATUS
       already shows stays set, and the result sets it again when its window is run again
   * - reset of pclk with a non-finite event held on the clk side
     - STATUS clears, and the event sets bit 6 in the first round after the reset
   * - STALLS write in the cycle a count arrives
     - the arriving count is kept (STALLS takes that count)
   * - APB access during or just after either reset
     - waits with PREADY 0 during a pclk reset, proceeds normally during a clk reset
   * - x load and gather on the banks
     - never together, because LOAD and MATRIX alternate
   * - Writer and drain on the result buffers
     - never on one buffer, because a buffer drains only when full

Bank conflicts
~~~~~~~~~~~~~~

Every active lane of a slot reads one bank. Lanes that ask for the same word of a bank share one read,
in the same cycle and without a stall. Lanes that ask for different words of one bank are served one
word per cycle, and the slot stays at the gather stage until every lane is served. s_mat_tready falls
while the input buffer fills behind it. Results do not depend on conflicts, only the cycle count and
STALLS do. The specification works an example in its section Bank conflicts.

Duplicate rows
~~~~~~~~~~~~~~

If two rows of one window carry the same original index and both are written, the duplicate row bit
is set and m_res carries one of the two values for that row. Which one is free, and a testbench must
accept either. A row of length 0, or a row cut short by a framing error, writes nothing and causes no
duplicate. The written flags are kept per window, so the same index in two windows is normal.

Column offsets of 2,048 or more
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An active lane with a column offset of 2,048 or more sets the offset range bit and reads offset mod
2,048 (bank offset[2:0], word offset[10:3]). The row's result uses that entry and the engine carries
on. Offsets in skipped slots are never checked.

Framing errors
~~~~~~~~~~~~~~

A group always ends at its TLAST, so an error never spreads to the next group, and the window still
takes exactly G TLASTs. Beat b of a group is a header for b below 4 and slot beat b - 4 after that.

.. list-table::
   :header-rows: 1
   :widths: 36 54

   * - Error
     - Outcome
   * - Group TLAST early, on a header beat before the fourth, on the fourth with L above 0, or on a
       slot beat before beat 4 + 4L - 1
     - The group ends there. A row whose last slot did not arrive writes nothing, and rows that were
       complete write normally. The format bit is set.
   * - Group TLAST late
     - Beats from 4 + 4L on are accepted and dropped up to and including the TLAST beat. The format
       bit is set.
   * - x load TLAST before beat 255
     - The load ends at that beat. The words that it did not write keep their old values, which are
       undefined after power-on. The x format bit is set.
   * - x load without TLAST on beat 255
     - The load writes 256 beats, and later beats are accepted and dropped up to and including the
       next TLAST. The x format bit is set.

A short x load does not shorten the wait for the previous window's results, which must all have left
the lanes before the matrix of the next window is accepted.

Resets
------

Each reset must stay low for at least 40 ns, so that both clock domains see it. It is synchronized by
two flops in its own domain, so its effect begins and ends a few edges of that domain's clock after the
port changes. Releasing both resets together gives the power-on state.

.. list-table::
   :header-rows: 1
   :widths: 14 38 38

   * - Reset
     - clk side
     - pclk side
   * - rst_n alone
     - The engine, buffers, FIFOs and credits are cleared and the window in progress is lost.
       s_x_tready, s_mat_tready and m_res_tvalid fall at a clk edge, so a result packet can end
       without its TLAST. The events that the clk side holds and has not yet sent are dropped. The
       engine stays idle until it sees RUN 0 then 1. The x banks are not reset, so their words
       survive a reset of clk.
     - APB works normally and the registers keep their values. No round runs, so busy keeps its last
       level. The first round after the reset sets STATUS bit 1 and reports the engine idle.
   * - presetn alone
     - The window in progress finishes and no new one starts, because RUN is cleared. Events not yet
       sent are kept and can appear in STATUS and STALLS after the reset. This includes a non-finite
       result sent on m_res during the reset, which sets bit 6 after it.
     - The registers return to their reset values. RUN is cleared one pclk cycle before WINDOW_ROWS,
       so the clk side never samples a changing size. s_apb_pready is 0 until the synchronized presetn
       is released, and busy reads 0 until the first round reports the engine again, so software
       that needs busy after a pclk reset writes CTRL first.

An event round that is in flight when either side is reset can be lost, because the registers that
would show it are reset too. An APB access begun during a pclk reset or in the first cycle after it
waits with s_apb_pready 0 and then completes normally, and its write is kept. An access in the first
cycle after a clk reset completes at once as usual. The first x beat accepted after a clk reset is beat
0 of a new window. rst_n is the reset of the three streams, so a source holds TVALID low while it is
low and then restarts at beat 0 of a window.
