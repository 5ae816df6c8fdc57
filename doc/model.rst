Reference model
===============

The reference model in model/ predicts, for a stream of x loads and matrix windows, every result
beat that Mealhada-SPMV sends on m_res, the STATUS error bits, the conflict-stall count and the cycle
count N of the whole run. It is written in Python 3.11 with the standard library only. The
testbench reads its predictions from the case files in tests/cases/, which the model's case
generator writes.

What the model computes
-----------------------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - model/spmv_fp.py
     - ``fmul(bf16, fp32)`` and ``fadd(a, b)`` on bit patterns held in integers
   * - model/spmv_model.py
     - stream splitting, x banks, chunk decoder, lane arithmetic, result buffer and the cycle model
   * - model/spmv_stream.py
     - beat encoding of x loads and chunk groups
   * - model/make_cases.py
     - the case generator

The arithmetic follows the specification's rules for the lanes bit for bit. A product or sum is
formed exactly as an integer significand with a power of two, rounded once to 24 bits to nearest
even with an unbounded exponent, and then taken to zero below 2^-126 or to infinity above the
largest exponent. Python floats are never used for the rounding. The checks compare against
hand-worked patterns (ties, the -126 boundary, zero signs, overflow) and, where the host's float32
rounding has the same meaning (normal operands and normal results), against 20,000 random operand
pairs for each operation.

Results come from decoding the matrix beats in stream order. A row sums from +0.0 in slot order,
and each finished row is written at its original index. A row written more than once is listed
with every value it was given, since which one stays is free. Rows never written drain as +0.0.
The decoder applies the framing rules of the specification's Errors section. A group ends at its
TLAST, rows whose last slot did not arrive write nothing, and beats past 4 + 4L are dropped. An x
load ends at its TLAST, writes only its first 256 beats, and leaves the other words with their old
values. The model refuses to read an x entry that no load has written, so every case is defined
by its own stream.

Cycle count
-----------

The cycle count comes from a cycle-stepped simulation of the numbered rules of the specification's
cycle rule, with every TVALID and TREADY held high and one WINDOW_ROWS for all windows. Each cycle
evaluates, from the state at the start of the cycle, the writer's round-robin pop, the bank service
in ISS, the move from DEC to ISS with its credit check, the advance from the input buffer into
DEC, the matrix and x ports, the WAIT, MATRIX end and FULL decisions, and the drain. A lane served
in ISS in cycle k has its sum poppable from cycle k + 9, and the row read by the drain in cycle j
is on m_res in cycle j + 2. The first x handshake is cycle 0 and the next window's LOAD starts in
the cycle after its MATRIX ends.

N counts from the first x handshake to the last result handshake, both included. For the
specification's worked example (one window of 32 rows of length 8) the model gives 369 cycles. The
32 sums are popped in cycles 301 to 332, the buffer is FULL from cycle 334, and the rows are read
in cycles 335 to 366.

STALLS counts the ISS cycles in which a pending lane is not served. It depends on the slots alone,
so the model counts it once from the decoded slots and once in the simulation, and stops if the two
differ. Credit holds (cycles in which a slot waits in DEC for a result credit) are reported
beside it but are not part of STALLS.

The peak figure is the number of nonzeros over the cycles from the first to the last slot beat
handshake, both included, less the header beats handshaked in that span.

Details that the specification leaves open are settled in the class ``Reading`` of
model/spmv_model.py. The duplicate error looks at all 256 written flags, so a second write to a row
at or above WINDOW_ROWS also sets it. The peak span takes off header beats only, and dropped beats
count as slot time.

Non-finite results
------------------

Release 1.3 adds STATUS bit 6, which a result sent on m_res as an infinity or the NaN sets. The
released model stays as it is, and the change is the patch eco/nonfinite/model.patch, which make
applies to a copy. The patched model sets bit 6 for a window when one of its rows 0 to
WINDOW_ROWS - 1 holds a value whose exponent field is all ones. Rows at or above WINDOW_ROWS never
drain and never count, and a row never written drains as +0.0. For a row written more than once the
bit is certain only when every candidate is non-finite, so the case writer refuses a case in which
the candidates of a row disagree.

The patched writer adds two cases, listed below, and its other files are byte for byte the committed
ones except meta word 6 of fp_special, arith, fp_directed and nan_payloads, which gains bit 6. Its
cases go to a copy of tests/cases in the ECO's build folder. The model's unit tests run on the
released model, because test_cases compares the writer's output with tests/cases and fails on the
patched writer by design.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Case
     - Content
     - Runs
   * - nonfinite
     - 8 windows of 32 short rows with their special entries at words 200 and up: an infinity from a
       product and from a sum overflowing, an infinite x entry, a NaN entry, infinity times zero
       (on the last row), the largest finite value of both signs with results flushed to zero, an
       infinity at row 40, a row written twice with +inf and one written with +inf and the NaN, and
       -inf on row 0. Windows 4 and 5 leave bit 6 clear.
     - special, back to back and window by window
   * - nonfinite_traffic
     - 4 windows of 64 rows, with the NaN on row 20 and one row written twice in window 0 and
       finite windows after it
     - registers, reset_clk, reset_pclk

Case files
----------

Each case NAME is six files in tests/cases/. Every file begins with the line
``// generated by model/make_cases.py, do not edit``, which $readmemh skips.

.. list-table::
   :header-rows: 1

   * - File
     - One line per
     - Content
   * - NAME.x.hex
     - x beat, in stream order
     - a flag digit (bit 0 TLAST), then TDATA[255:0] as 64 hex digits
   * - NAME.mat.hex
     - matrix beat, in stream order
     - the same format as NAME.x.hex
   * - NAME.res.hex
     - result beat
     - a flag digit (bit 0 TLAST, bit 1 row written more than once), then TDATA[31:0]
   * - NAME.alt.hex
     - result beat
     - four 32-bit candidates, the first in the leading 8 digits, unused ones repeating the first
   * - NAME.win.hex
     - window
     - WINDOW_ROWS of the window
   * - NAME.meta.hex
     - word
     - the ten words below

For a row written more than once, NAME.res.hex holds the first candidate, and any candidate of the
same line of NAME.alt.hex is accepted.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - number of windows
   * - 1
     - number of x beats
   * - 2
     - number of matrix beats
   * - 3
     - number of result beats
   * - 4
     - model cycle count M of the case run back to back, 0 when the windows differ in WINDOW_ROWS
   * - 5
     - WINDOW_ROWS when all windows share it, else 0
   * - 6
     - STATUS error bits after the case (bit 2 format, bit 3 offset range, bit 4 duplicate, bit 5 x
       format, and from release 1.3 bit 6 nonfinite)
   * - 7
     - conflict-stall cycles (STALLS)
   * - 8
     - nonzeros processed (active lane slots)
   * - 9
     - peak figure times 1000, for the peak case only, else 0

A case whose windows differ in WINDOW_ROWS must be run window by window with RUN toggled, so no
cycle count applies to it.

Cases
-----

The generator writes 22 cases, each from its own fixed seed. The last column names the runs of the
top-level testbench that read the case, as described in the Runs section of Mealhada-SPMV
verification. A run uses a case back to back unless the table says window by window.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Case
     - Content
     - Runs
   * - workload
     - 4 windows of 256 rows sorted by length, mostly 4 to 24 nonzeros with some short and empty
       rows, banded offsets with 6% random columns
     - workload, special, slow, gaps, registers, reset_clk
   * - peak
     - 1 window of 256 rows of 16 nonzeros, lane i always reading bank i
     - peak
   * - conflicts
     - 2 windows of 64 rows whose slots cycle through directed patterns: conflict-free, two lanes in
       one bank, shared words, eight words in one bank, and two mixed patterns, with idle lanes
       carrying offsets that would conflict
     - exact, slow, gaps, registers, reset_clk, reset_pclk
   * - short_rows
     - 2 windows of 256 rows of 1 to 3 nonzeros without conflicts, which hold on credits
     - exact, slow, gaps, reset_clk
   * - length8
     - 1 window of 256 rows of exactly 8 nonzeros without conflicts, which must not hold
     - exact
   * - fp_special
     - 1 window of 64 rows reaching zeros of both signs, subnormal inputs, infinities, NaN,
       overflow, the -126 boundary, ties and cancellation
     - special
   * - sizes
     - windows of WINDOW_ROWS 1 (one empty row), 40 (empty second group) and 33, each followed by a
       256-row window
     - sizes and registers, window by window
   * - framing
     - 8 windows of 96 rows: groups one beat short and one beat long in the middle and last group,
       a group ending on its fourth header, an x load one beat short (rows read word 255) and one
       beat long, each followed by a good window
     - framing (also window by window), registers
   * - duplicates
     - 1 window of 128 permuted rows with a duplicate index within one slot, across two groups and
       across three groups, and one row index past WINDOW_ROWS
     - duplicates, registers
   * - offsets
     - 2 windows of 64 rows with a quarter of the offsets at 2,048 or more, and idle lanes carrying
       large offsets
     - special, registers
   * - random
     - 3 windows of 96 rows with random lengths 0 to 12, random offsets, random idle-lane fields and
       random header bits [31:24]
     - duplicates, gaps, reset_pclk
   * - turns
     - 6 windows of 32 rows back to back: an empty window between full ones, and a one-beat x load
       right after a window of rows of length 8
     - sizes
   * - arith
     - 2 windows of 256 rows of 8 to 16 nonzeros with random FP values over the whole range, and a
       few infinities and NaNs of both operands
     - special
   * - buffer_wait
     - 6 windows of 32 rows whose one-beat x loads make a window wait for a draining buffer, once on
       buffer 0 and once on buffer 1
     - exact
   * - fp_directed
     - 4 windows of adder pairs for every sticky-bit position, BF16 infinities times finite entries,
       and products at and beyond the exponent limits, each pattern in all eight lanes
     - special
   * - long_loads
     - 3 windows of 32 rows after x loads two and five beats longer than 256 and a normal one. The
       extra beats carry other entries and must be dropped, and the first slot of every row reads
       word 1 to 4 of its lane's bank, which a kept extra beat would overwrite.
     - framing
   * - duplicate_once
     - 8 windows of 32 rows, each with exactly one row index written twice. The row length grows
       from 1 to 15 by two per window, so the duplicate falls at a different point of the event
       rounds in each window.
     - duplicates, window by window
   * - nan_payloads
     - 1 window of 240 rows of one nonzero, each a NaN operand with a single fraction bit set. Every
       fraction bit of the BF16 value and of the FP32 entry is used, with alternating signs, and
       each row is repeated in all eight lanes.
     - special
   * - idle_entries
     - 1 window of 32 rows of length 2 whose last two matrix beats carry the value 0x0001 and the
       offsets 0 to 7. Decoded again after a clk reset, these beats would read as rows 0 to 7 of
       length 1 and write them a second time.
     - reset_clk, before its idle resets
   * - short_loads
     - 9 windows of 32 rows, a full x load followed by loads that end at beat 255 - 2^k for k = 0 to
       7, so that each bit of the beat count alone tells the TLAST beat from beat 255. Rows read
       words below 64, which every load writes.
     - framing, window by window
   * - adder_edges
     - 1 window of 24 rows, each pattern in all eight lanes. 0x3FFFFFFE plus 0x33C00000 gives a
       mantissa of 0xFFFFFE with round and sticky bits set, which rounds up without a carry out.
       1.0 less 0x3F7FFFFF and 1.0 less 0x3F7FFFFD cancel to raw sums of 4 and 12.
     - special
   * - format_once
     - 6 windows of 64 rows, a good window and then one framing error in each. The errors are the
       last and the first group one beat short, the last group one beat long, and the first group
       ending on its third and on its fourth header, so that each kind alone sets the format bit.
     - framing, window by window

duplicate_once, short_loads and format_once have a model cycle count but are run window by window,
so that each window's STATUS bits are checked on their own.

The generator prints one line per case. The figures below are that output at commit 275fe59, and
the files it wrote there were identical to the committed ones.

.. list-table::
   :header-rows: 1

   * - Case
     - Windows
     - x beats
     - Matrix beats
     - Result beats
     - M
     - STALLS
     - Credit holds
     - Nonzeros
     - Peak
     - Errors
   * - workload
     - 4
     - 1,024
     - 1,796
     - 1,024
     - 3,667
     - 539
     - 0
     - 11,824
     - 3.955
     - none
   * - peak
     - 1
     - 256
     - 544
     - 256
     - 1,101
     - 0
     - 0
     - 4,096
     - 8.000
     - none
   * - conflicts
     - 2
     - 512
     - 144
     - 128
     - 963
     - 205
     - 0
     - 922
     - 1.568
     - none
   * - short_rows
     - 2
     - 512
     - 196
     - 512
     - 1,289
     - 0
     - 266
     - 1,000
     - 1.567
     - none
   * - length8
     - 1
     - 256
     - 288
     - 256
     - 845
     - 0
     - 0
     - 2,048
     - 8.000
     - none
   * - fp_special
     - 1
     - 256
     - 36
     - 64
     - 404
     - 10
     - 0
     - 122
     - 3.211
     - none
   * - sizes
     - 6
     - 1,536
     - 492
     - 842
     - none
     - 0
     - none
     - 2,483
     - none
     - none
   * - framing
     - 8
     - 2,048
     - 492
     - 768
     - 2,860
     - 0
     - 138
     - 2,501
     - 1.063
     - format, x format
   * - duplicates
     - 1
     - 256
     - 96
     - 128
     - 555
     - 0
     - 24
     - 507
     - 4.875
     - duplicate
   * - offsets
     - 2
     - 512
     - 88
     - 128
     - 772
     - 77
     - 0
     - 385
     - 0.939
     - offset range
   * - random
     - 3
     - 768
     - 460
     - 288
     - 1,632
     - 279
     - 0
     - 1,716
     - 1.401
     - none
   * - turns
     - 6
     - 1,281
     - 152
     - 192
     - 1,551
     - 0
     - 0
     - 670
     - 0.553
     - x format
   * - arith
     - 2
     - 512
     - 864
     - 512
     - 1,682
     - 0
     - 0
     - 6,171
     - 5.816
     - none
   * - buffer_wait
     - 6
     - 516
     - 544
     - 192
     - 1,280
     - 0
     - 0
     - 4,160
     - 4.507
     - x format
   * - fp_directed
     - 4
     - 1,024
     - 324
     - 1,024
     - 2,061
     - 0
     - 412
     - 1,552
     - 1.125
     - none
   * - long_loads
     - 3
     - 775
     - 84
     - 96
     - 929
     - 0
     - 0
     - 316
     - 0.528
     - x format
   * - duplicate_once
     - 8
     - 2,048
     - 288
     - 256
     - 2,448
     - 0
     - 0
     - 2,048
     - 0.983
     - duplicate
   * - nan_payloads
     - 1
     - 256
     - 64
     - 240
     - 757
     - 0
     - 145
     - 240
     - 1.412
     - none
   * - idle_entries
     - 1
     - 256
     - 12
     - 32
     - 345
     - 0
     - 0
     - 64
     - 8.000
     - none
   * - short_loads
     - 9
     - 2,049
     - 252
     - 288
     - 2,401
     - 0
     - 0
     - 1,027
     - 0.501
     - x format
   * - adder_edges
     - 1
     - 256
     - 12
     - 24
     - 329
     - 0
     - 0
     - 48
     - 6.000
     - none
   * - format_once
     - 6
     - 1,536
     - 218
     - 384
     - 1,889
     - 0
     - 8
     - 1,008
     - 0.680
     - format

The peak figure measures the engine's rate only for peak and length8, where it is 8.000.
idle_entries and adder_edges give 8.000 and 6.000 over a span of eight cycles only. For the cases of
more than one window the span includes the x loads between windows.

Regenerating and checking
-------------------------

The cases are regenerated from their fixed seeds with::

    python3 model/make_cases.py

which writes tests/cases/ (``--out`` gives another folder) and prints the summary above. The files
must be committed together with any change to the model or the generator. The model's checks run
with::

    python3 -m unittest discover -s tests/model

They cover the arithmetic, the worked example of the cycle rule cycle by cycle, bank conflicts
(three words in one bank take three ISS cycles and two stalls, shared words take one), credit holds
on rows of one nonzero, no hold at rows of eight with DEPTH = 6 and holds with DEPTH = 4, the
framing and offset rules, the buffer wait of a third window, and that the committed cases are what
the generator writes. Each kind of check was seen to fail on a scratch copy of the model under
build/model/ with ties rounded away from zero, with a bank serving only its lowest pending lane,
and with the credit check removed.
At commit 275fe59 the 36 checks passed in about 4 s.
