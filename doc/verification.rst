Mealhada-SPMV verification
==========================

The top-level testbench ``tb_mealhada_spmv`` (tb/tb_mealhada_spmv.sv) drives ``mealhada_spmv`` through its
ports only and checks it against the specification, the interface description and the cases that the
reference model writes into tests/cases (model/make_cases.py). It was written from those documents,
not from the RTL. It has twelve runs, selected with ``+test=NAME``, and each run ends with
``BENCH PASS`` or ``BENCH FAIL`` as its last line.

How the bench works
-------------------

clk runs at the period given by ``+period_ns`` (1.111 ns for the 900 MHz grade, 1.0 ns for the 1.0 GHz
grade, from flow/grade.sh), and pclk at 10 ns with a start offset of
3.7 ns, so the two clocks drift slowly against each other. Stream inputs are driven a fifth of a clk
period after the rising edge and every output is sampled at 85% of the period, just before the next
edge. The APB master drives 1 ns after a pclk edge and samples 1 ns before the next one. Gate-level
netlists without delays therefore see the same handshakes as the RTL. No output is judged before a
reset has been low for three edges of its clock.

Each case is read with ``$readmemh`` into fixed arrays (4,096 x beats, 32,768 matrix beats, 2,048
results, 64 windows). The bench then walks the matrix stream itself. It finds every window's groups and
header beats, and it recomputes from the stream format alone each window's format, x format, offset
range and duplicate bits and its conflict stalls (one cycle per extra distinct word in the busiest bank
of each slot). These must agree with meta words 6, 7 and 8 of the case, so the model is checked too.
The per-window figures let runs that stop between windows check STATUS and STALLS exactly.

Some runs also use two variants of a case that the bench makes itself. A row's result depends only on
its own values, offsets and index, and a slot's stall count only on the words that it reads. Moving
every row to another lane (the lane fields of every matrix beat rotated by a fixed amount), or
reversing the chunk order of every well-formed group, therefore keeps the case's results, error bits
and stalls, which the bench's own recount confirms against the meta words. Only the cycle count may
change, because the writer's order and the credit holds do, so the variants are not held to M. With
rotation the special values of a case reach every lane, and reversal makes groups whose only rows are
in chunk 3, which sorted cases never have.

The sources follow the AXI4-Stream rules. TVALID, once raised, stays with the same beat until it is
taken. With gaps enabled, TVALID is dropped at random between beats, and the idle data is random.
m_res_tready is held high or driven at random. A scoreboard compares every result beat with the case,
data and TLAST, and accepts any of the four candidates where the case flags a duplicated row. While a
result waits, m_res_tvalid, m_res_tdata and m_res_tlast must not change.

Every run also checks the following throughout:

- s_x_tready, s_mat_tready and m_res_tvalid are 0 while rst_n has been low for three clk edges, and
  they, m_res_tdata and m_res_tlast change only at a rising clk edge (except in the scan_mode part of
  reset_clk, where the reset itself may change them).
- m_res_tdata and m_res_tlast keep their values from one sample to the next while m_res_tvalid is 0.
  Samples taken while rst_n is low are left out, because a clk reset may load them once.
- s_apb_pready is 0 while presetn has been low for three pclk edges, and 1 in every access cycle once
  presetn has been high for four edges (no wait states).
- Refused accesses answer PSLVERR and reads of them return 0, and accepted ones answer without PSLVERR.
- When a case is finished every x and matrix beat has been taken, no beat more, and every result has
  arrived. Busy must then fall within 3 us, after which the stream ports must stay idle for 300 ns or
  more.

A run stops with ``BENCH FAIL`` when no stream handshake happens for 5,000 clk cycles while one is
awaited, when PREADY stays 0 for 100 pclk cycles, after 20 failed checks, or at 2 ms of simulated time.

Runs
----

A back-to-back case starts from a reset of both clocks, clears STATUS, writes WINDOW_ROWS and RUN, and
clears RUN once the last window's x load has begun, which changes none of the case's cycles. It then
checks the case's STATUS bits and STALLS exactly. Where the case and the run allow it, the cycle count
N (from the first x handshake to the last result handshake, both included) must equal the model's M.
A window-by-window case writes WINDOW_ROWS and RUN for each window, clears RUN as the load begins,
waits for busy to fall, and checks that window's own STATUS bits and STALLS. In both, STATUS is read
all the time that the engine works, and busy must read 1 in the access that follows the RUN write and
in every read from 100 ns after the first x beat to the last result.

.. list-table::
   :header-rows: 1
   :widths: 12 34 34 20

   * - Run
     - Stimulus
     - Checks
     - Findings
   * - workload
     - workload case (4 windows of 256 rows), back to back, every TVALID and TREADY high
     - results, STATUS, STALLS, busy; prints ``FIGURE cycles``, ``FIGURE model_cycles`` and the span
       of the run (``workload_start_ns``, ``workload_end_ns``); fails if N is outside 2% of M
     - R6, R11
   * - peak
     - peak case (256 rows of 16, conflict-free), back to back
     - results, N equal to M, prints ``FIGURE peak_nnz_per_cycle``, which must match meta word 9
     - R1, R7
   * - exact
     - conflicts, short_rows, length8 and buffer_wait (short x loads after which a window waits
       for a draining buffer, once for buffer 0 and once for buffer 1), each back to back
     - results, STATUS, STALLS, N equal to M for each
     - R1, R6, R7
   * - duplicates
     - duplicates and random, each back to back, then each again with chunks reversed and lanes
       rotated by 2 and 5, then duplicate_once (eight windows with one row written twice in each)
       window by window
     - results with either candidate of a duplicated row, duplicate bit set, STALLS, N equal to M for
       the plain cases, and the duplicate bit in the STATUS of every window of duplicate_once
     - R11, R12
   * - special
     - fp_directed (directed adder alignments and multiplier range limits, each row in all eight
       lanes), nan_payloads (NaN operands with a single fraction bit set, every bit of either
       operand, each row in all eight lanes), adder_edges (a rounded mantissa of 0xFFFFFE that
       rounds up without a carry, cancellations to raw sums of 4 and 12, all lanes), arith (random
       FP values over the whole range,
       infinities and NaNs of both operands), also with lanes rotated and chunks reversed,
       fp_special with lanes rotated by 0 to 7, offsets, then workload with lanes rotated by 1 to 7
       and chunks reversed on odd rotations, each back to back
     - results bit for bit, offset range bit, STALLS, N equal to M for the plain cases
     - (arithmetic in every lane, offsets)
   * - framing
     - framing case (groups one beat short and long, x loads one beat short and long, mid-stream and
       in the last window), back to back, then again window by window, then long_loads (x loads two
       and five beats past beat 255 with other entries in the extra beats) back to back, then
       short_loads (x loads ending at beat 255 - 2^k for k = 0 to 7) and format_once (a clean
       window, then five windows with one framing error each, of five kinds) window by window
     - results of every window, format and x format bits per window, N equal to M
     - R9
   * - sizes
     - sizes case window by window (WINDOW_ROWS 1, 256, 40, 256, 33, 256), then turns back to back
       (32-row windows, one of them an empty group, and a one-beat x load right after a window of
       rows of length 8), then both again with chunks reversed and lanes rotated by 6, then the
       33-row window alone with its second group's one row in each other lane
     - results and TLAST position of every window, STATUS and STALLS per window, under the watchdog,
       N equal to M for turns
     - R2, S1, S4
   * - slow
     - conflicts, short_rows and workload with m_res_tready high 40%, 60% and 20% of cycles
       (``+seed=3``), and in conflicts m_res_tready held low for 1 us before the last result
     - results, m_res stable while waiting, STATUS, STALLS, busy 1 until the last result is accepted
     - slow consumer, S3
   * - gaps
     - conflicts, short_rows and random with 30% TVALID gaps on s_x and s_mat, then workload with
       gaps and m_res_tready at 50% (``+seed=5``)
     - results, STATUS, STALLS
     - input gaps
   * - registers
     - reset values, WINDOW_ROWS limits, 13 other addresses read and written, reserved bits, STALLS
       over two conflicts windows, errors from offsets, duplicates and framing, then sizes and workload
       with RUN cleared, WINDOW_ROWS written and RUN set in 60 ns during each window
     - PSLVERR cases and no register change, W1C bit by bit in the next access and 1 us later, STALLS
       accumulating across rounds and cleared by any write, refused WINDOW_ROWS while RUN is 1, every
       toggled window exact, new size from the next window, workload still N equal to M
     - R2, R4, R5
   * - reset_clk
     - rst_n pulsed for 60 ns in short_rows while the lane FIFOs hold results, then for 40 ns while a
       workload window drains and again in the next window's matrix, then idle_entries back to back
       (its last two matrix beats read as rows of length 1 if decoded again) and five 40 ns pulses
       at different phases with the engine idle; an APB read during and right after each reset; last,
       conflicts with scan_mode 1, presetn and rst_n each pulsed mid-cycle
     - ports 0 and changing only at clk edges during the reset, APB without wait states, STATUS bit 1
       set and no other event bit after an idle reset, engine idle after RUN is written 1 again, then
       after RUN 0 and 1 the restarted windows exact with no duplicate bit and exact STALLS; with
       scan_mode 1, PREADY and s_x_tready 0 before the next edge, and conflicts restarted with N
       equal to M
     - R3, S5, S6
   * - reset_pclk
     - presetn pulsed mid-window in random with no APB traffic, then at the end of a conflicts
       window, then six times with a WINDOW_ROWS write driven as presetn rises (0.3 to 9.6 ns after a
       pclk edge), and once with a write begun during the reset
     - CTRL and WINDOW_ROWS at reset values in the first access, engine stops after the window,
       cleared STATUS and STALLS stay clear for 1 us, next window's events exact, a window started
       at the boundary is whole, every write kept and read back
     - R3, R5, R10, S2

R8 and R13 are floorplan checks outside the bench. The latency assertion of R1 sits in spmv_gather.
tests/bench/run.sh builds with ``--assert``, so it and the RTL's other assertions are evaluated in
every run, and the short_rows and peak cases exercise it. For R7, a credit hold at L = 8 would add
cycles, so the N equal to M of length8 and peak shows that none occurs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Cycles N of the workload
     - 3,667
     - workload
   * - Model cycles M of the workload
     - 3,667
     - workload
   * - Peak nonzeros per cycle
     - 8.000 (4,096 nonzeros over 512 slot cycles)
     - peak

The exact runs gave N equal to M for conflicts (963), short_rows (1,289), length8 (845), duplicates
(555), random (1,632), fp_special (404), fp_directed (2,061), arith (1,682), offsets (772), framing
(2,860), turns (1,551), buffer_wait (1,280), long_loads (929), nan_payloads (757), idle_entries
(345) and adder_edges (329), and the workload with RUN toggled in every window also took 3,667 cycles.

Running the bench
-----------------

``tests/bench/run.sh`` builds the bench with Verilator into build/bench and runs every run, printing
each run's FIGURE lines and last line and a final count of passed and failed runs. Run names given as
arguments select runs. The build takes about a minute and the twelve runs about 5 s together. The
kit's dff.v supplies the flip-flops of the synchronizers, and the clock gate comes from the kit's
sequential cell library. BENCH_BUILD gives another build folder, and BENCH_RTL a folder that
replaces rtl/ for every RTL file, which is how the scratch mutants below were run. The sign-off
command builds the same bench from design.json and appends ``+period_ns=1.111``; for the 1.0 GHz grade
it reads the design description that make writes into build/flow-1000 and appends
``+period_ns=1.0``. The workload takes 3,667 cycles at both periods (runs 12 and 14).

The bench was seen to fail on bad input. With a scratch copy of tests/cases under build/bench/bad in
which bit 4 of result beat 38 of short_rows was inverted and meta word 4 of conflicts was raised by
one, the exact run printed::

   ERROR at 2424.700 ns [conflicts back to back]: cycle count 963 differs from the model's 964
   ERROR at 3770.345 ns [short_rows back to back]: result beat 38 (window 0 row 38): 3b3d17af, expected 3b3d17bf
   2 check(s) failed in run exact
   BENCH FAIL

A missing case file, a case whose duplicate bit was removed from meta word 6, and an unknown run name
also ended in ``BENCH FAIL``. The slow run failed on the RTL from before busy was held until the last
result is accepted (STATUS busy read 0 during the 1 us hold). So did reset_clk on two scratch copies
of the RTL under build/bench/mut, one with the reset synchronizer's scan bypass removed (PREADY and
s_x_tready stayed 1 after their resets fell) and one with the bypassed reset stuck asserted (PREADY
stayed 0).

Early TLAST after a stalled slot
--------------------------------

The top bench and its cases are fixed, so two benches of the project's own cover a group cut short
on a held slot, with assertions on. ``tests/unit/framing/run.sh`` drives the whole block: WINDOW_ROWS
64, a full x load, and group 0 with every row of length 2 cut by TLAST on slot 0 of chunk 0, 1 or 2
(or slot 1 of chunk 0), whose lanes all read bank 3 at different words, so the slot is held seven
cycles. Group 1 follows at once, and its first slots reach lanes 5 to 7 one to three cycles after the
cut slot. Each of its four cases checks the 64 results, STATUS (format bit only), STALLS (7) and the
cycle count against the model (381 to 390 cycles). The lane unit bench opens with 60 cut groups whose
next first slots follow their chunk by one, two and three cycles (8, 17 and 12 of them), with the
sums checked, and fails if none follows by one or two. Both benches failed on the RTL before the
chunk_spacing assertion exempted a slot that starts a row (the assertion fired in lanes 5 to 7), and
pass after it. Sign-off's bench, coverage and mutant checks do not include them.

Sign-off runs of the bench
--------------------------

``signoff run signoff/mealhada_spmv.toml --only design,bench`` passed all 16 items with the figures
above. At commits 1034802 and 19a3f15 ``--only design,bench,coverage`` passed all 33 items, with
99.7% of the lines and 99.3% of the branches covered and the twelve runs taking 5.1 s and 4.9 s
together.
``--only mutants`` passed both bars for draws 1 to 5 before fp_directed and the second wait of
buffer_wait were added. The two cases close survivors of those draws. Each of the following was made
in a scratch RTL under build/mut_tests and run with BENCH_RTL, and each fails the bench. A changed
trailing-zero constant in either operand's count, bit 3 of the smaller operand's count stuck at 0, a
BF16 infinity read as NaN, bit 8 of the multiplier's exponent sum stuck at 0 and the sign term of the
multiplier's underflow test removed all fail the special run on fp_directed. Without the DRAINING
release of buffer 1 the exact run fails on buffer_wait with 1,281 cycles against 1,280.

Draw 1 then passed both bars with four survivors, against six before. Draw 6 failed the bar over all
modules (25 of 30, bar 85%) with the same five survivors before and after, none of them in the
units that these cases aim at.

At commit c3d3ea2 the survivors of the default draw and of draws 1 and 6 were taken up again, and
draws 7 and 8 were added at 09191c0. Each survivor was read from mutants.csv and from the mutated
netlist beside it, and was then either answered with a test or argued as below.

- Equivalent in the adder. The sticky bit is set when the shift exceeds the smaller significand's
  trailing-zero count plus three. An odd count t read as t - 1 differs only at shift t + 3, where
  bit t is the last bit kept, so the aligned operand does not change. This covers bit 0 of the
  count constants at odd positions and bit 0 of ``add1_small_trailing`` stuck at 0. The mutated
  netlist of draw 1 shows that its lane 4 survivor is position 11, read as 10. A bit-level copy of
  the adder in Python, with every count wrong by one bit, found that fp_directed changes the result
  for every even position.
  A zero smaller operand (count 24) read with any other count can only add a sticky bit below an
  eighth of the larger operand's last place, which rounds back to the larger operand. This also
  covers ``a_significand[23]`` stuck at 1 in the bit 23 step (draw 8, lane 3, a zero counted as 23)
  and the middle bit of the bit 22 step stuck at 1 (draw 7, lane 5, a zero counted as 30). A
  ``big_extended[26]`` stuck at 1 on the add path (draw 6) differs only when both operands are zeros
  of one sign, and the flushed sum then has the same sign as the exact zero. ``b[22:0] == 0`` stuck
  at 1 in ``b_inf`` (draw 6) only marks a NaN as infinite, and the NaN already decides the result.
- Equivalent in the adder's first count step (default draw, lane 6). The report names bit 1 of a
  two-bit ``$mux`` after ``a_trailing = 5'(i)``. In the mutated netlist this is the step for bit 23,
  where Yosys keeps only two distinct bits of the count, and the inverted one is count bit 3. The
  count then changes only when ``a_significand[22:0]`` is zero, from 23 to 31 for a significand of
  exactly 1.0 and from 24 to 16 for a zero. The zero case is covered above. For 1.0 the sticky bit
  is lost only at a shift of 27, where the shifted operand is already zero, so the aligned operand
  becomes 0 instead of a lone sticky bit. Both round to the larger operand. Added, the sticky bit
  leaves round bit 0. Subtracted, it leaves round and sticky bits of 1, which round back up, also
  when the larger operand is a power of two and the difference normalizes by two places.
- Equivalent in the adder's normalization and overflow (draw 7). The leading-zero count for a
  leading one at bit 1 of the raw sum (lane 2, 26 read as 30) needs a raw sum of 2 or 3, which no
  operand pair gives. At a shift of 0 the sum is a multiple of 8, at a shift of 1 a multiple of 4,
  and at larger shifts it is above 2^25. With ``!normal_exponent[9]`` inverted in
  ``add3_overflow_next`` (lane 1), a rounding carry at normal exponent 254 no longer sets the
  overflow flag, but the carried result is exponent 255 with a zero fraction, which is the same
  infinity. At a negative exponent the underflow flag, which is tested first, decides.
- Equivalent in the multiplier. With ``mul1_exponent == 0`` or ``exponent_next == 0`` (draw 1, lane
  0) stuck at 0 the product leaves with a zero exponent and a nonzero fraction instead of a signed
  zero. Its only reader is the lane's adder, which reads it as a zero of the same sign, so no result
  changes. A scratch RTL without the term passed the special run, fp_directed's boundary products
  included.
- Equivalent in the gather (draw 1). With ``xb_valid[3]`` stuck at 1 in the enable of ``op_value``,
  lane 3's operand value also loads in cycles without a served slot. In every cycle in which
  ``op_valid[3]`` is 1 it still holds the value loaded with the slot, because that load happened at
  the edge at which ``xb_valid[3]`` was 1. ``op_value`` feeds only the lane's multiplier, whose two
  register stages have no enable and no feedback, and a product reaches the accumulators and the
  result FIFO only through stages whose valid bits follow ``op_valid``. The extra loads change only
  the multiplier's switching, which the enable was there to save.
- The crossing's re-arm (``armed``). Inverted, the clk side answers each round one clk cycle later and
  would also answer a request that it has not seen low. With the specification's 40 ns reset, pclk
  drops req within three pclk edges of rst_n falling, so the clk side always sees req low before its
  reset ends. Only a shorter clk reset, outside the specification, could leave a stale request, and
  no run applies one. The one-cycle shift of each answer is not checked, since the rounds are
  asynchronous to the bench's reads. ``armed`` coming out of reset as 1 (draw 8) only adds the
  stale answer, so the same holds.
- Timing of the event rounds (draw 7). The presetn synchronizer's second stage clocked on the
  falling clk edge shortens that synchronizer by half a clk cycle. ``payload_active`` loaded in every
  cycle but the answer cycle samples the engine's active level when the pclk side takes the round,
  up to about 30 ns after the answer, instead of at the answer. Both move only the timing of the
  asynchronous rounds, which the specification gives as six pclk cycles. Busy still reads 1
  throughout the engine's activity and 0 only after it, which is what the bench checks, and the
  exact round in which it falls cannot be told at the ports.
- Long counts in the crossing. The clk side's stall count restarts at every answer, every 60 ns (54
  clk cycles at 900 MHz). Bit 28 of the payload stuck at 0 (draw 6) shows only after 2^28 conflict stalls without
  an answer, which needs presetn held low for 0.3 s of stalls, and the count's saturation needs 2^32
  stalls (4.8 s). The bench simulates 40 to 80 us per second in the sign-off build, so either would
  take hours against the 40 s that all runs may take together. Both are legal stimulus and stay
  survivors, of the kind of long counter that the bars allow for.
- Clock-gate enables and test enables change only power. Draw 7 has two, lane 5's enable and the
  register file's ``gate_enable`` stuck at 1.

The adder arguments were also checked with Yosys (``sat -prove`` on a miter of the adder with every
register replaced by a wire, build/mutfix/fadd_proof). The bit 23 step, count 11 read as 10, a zero
counted as 23 and as 30, the leading-zero count at bit 1 and the overflow flag after a carry each gave
no input pair with a different sum. The same proof found a pair at once for count 10 read as 11, for
bit 3 inverted after the bit 10 step and for the leading-zero count at bit 2. Since every register of
the adder loads at every edge of the lane's clock, the pipelined adder gives the same sums. Scratch
RTLs with the gather mutant and with the bit 23 mutant in every lane passed every run, as the
arguments predict.

Nine survivors were answered with new tests (commits 8953b01, 09191c0, 1034802 and 19a3f15). Each
test was seen to fail on a scratch copy of the RTL under build/mutfix with the mutant written in by
hand (in every lane where the mutant names one lane), run with BENCH_RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Survivor
     - What it changes at the ports
     - Test, and its first failing line on the scratch RTL
   * - x load's ``dropping`` stuck at 0 in the beat logic (draw 6)
     - The beat count and the dropping flag update on every accepted beat, so the flag clears after
       one dropped beat, and beats 257 and later are written into words 1, 2 and so on. An x load
       one beat long, the longest of any case before, shows nothing.
     - long_loads in the framing run: ``ERROR at 14715.917 ns [long_loads back to back]: result beat
       0 (window 0 row 0): c3736980, expected c37339b1``
   * - m_res_tdata loaded whenever the output register is free (``skid_valid`` stuck at 1 in its
       load enable, draw 6)
     - After a window's last result m_res_tdata takes the SRAM output stage's value, +0.0 here,
       while m_res_tvalid is 0.
     - the hold check, which fails in all twelve runs: ``ERROR at 2134.953 ns [workload back to
       back]: m_res_tdata c5be9c1c last 1 became 00000000 last 1 while m_res_tvalid is 0``
   * - the payload's duplicate bit loaded in every cycle but the answer cycle (draw 1)
     - The bit reaches STATUS only when the event falls between an answer and the pclk side's take,
       about half of each round, and is lost otherwise.
     - duplicate_once in the duplicates run, where windows 1, 2 and 6 of eight lose the bit:
       ``ERROR at 11944.700 ns [duplicate_once window 1]: after window 1: STATUS events 00,
       expected 10``
   * - ``value[1]`` stuck at 0 in the multiplier's BF16 NaN test (draw 7, lane 0)
     - A BF16 NaN whose only fraction bit is bit 1 is taken as a finite value with exponent 255,
       and the row gives an infinity instead of the canonical NaN.
     - nan_payloads in the special run: ``ERROR at 4950.227 ns [nan_payloads back to back]: result
       beat 8 (window 0 row 8): ff800000, expected 7fc00000``
   * - ``dec_valid`` reset to 1 (draw 7)
     - After a clk reset DEC passes one slot decoded from the input entry that the reset left,
       with the header store refilled from that entry during the reset. Where the entry's low
       fields read as rows of length 1, their sums are written again into rows of the filling
       buffer, which sets the duplicate bit. Junk or BF16 values in the entry almost never do.
     - idle_entries before the idle resets of reset_clk: ``ERROR at 13984.700 ns [idle_entries short
       clk resets]: STATUS after clearing clk reset seen: register 08 reads 00000010, expected
       00000000 under mask 0000003e``
   * - ``beat[2]`` stuck at 1 in the x format test ``beat != 255`` (draw 8)
     - An x load that ends at beat 251 reports no x format error.
     - short_loads in the framing run: ``ERROR at 20024.700 ns [short_loads window 3]: after window
       3: STATUS events 00, expected 20``
   * - ``add3_mantissa[0]`` stuck at 1 in the adder's carry test (draw 9, lane 7)
     - A mantissa of 0xFFFFFE that rounds up is taken to carry out, so the exponent grows by one.
     - adder_edges in the special run: ``ERROR at 6686.720 ns [adder_edges back to back]: result
       beat 0 (window 0 row 0): 407fffff, expected 3fffffff``
   * - ``add2_sum[2]`` stuck at 0 in the leading-zero count (draw 9, lane 7)
     - A raw sum of 4 to 7, left by 1.0 minus 0x3F7FFFFF, is normalized from the wrong bit.
     - adder_edges in the special run: ``ERROR at 6695.608 ns [adder_edges back to back]: result
       beat 8 (window 0 row 8): 30800000, expected 33800000``
   * - ``!final_slot_beat`` stuck at 0 in the decoder's group error (draw 9)
     - A TLAST on a slot beat before the group's last sets no format bit. The framing case always
       had another error in the same window.
     - format_once in the framing run, windows 1 and 2: ``ERROR at 26904.700 ns [format_once
       window 1]: after window 1: STATUS events 00, expected 04``

The draws gave these counts. The bars are 26 of 30 over all modules and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Draw
     - Commit
     - Caught, all / control
     - Survivors
   * - default
     - c3d3ea2
     - 28 / 19
     - ``mul1_exponent == 0``, re-arm, lane 6 count step 23
   * - 1
     - a3b12e0
     - 29 / 17
     - ``exponent_next == 0``, duplicate bit, lane 3 operand value, lane 4 count 11
   * - 6
     - a3b12e0
     - 25 / 20 (fails)
     - payload bit 28, ``big_extended[26]``, ``b_inf``, ``dropping``, m_res_tdata
   * - 7
     - 09191c0
     - 24 / 17 (fails)
     - ``dec_valid`` reset, lane 5 gate enable, overflow after carry, presetn synchronizer edge,
       BF16 NaN bit 1, leading zeros at bit 1; control ``payload_active``, register file gate
       enable, lane 5 count of a zero
   * - 8
     - 09191c0
     - 28 / 19
     - ``armed`` reset value, ``beat[2]`` in the x format test; control lane 3 count of a zero
   * - default
     - 1034802
     - 28 / 19
     - unchanged, all three argued above
   * - 1
     - 1034802
     - 29 / 18
     - ``exponent_next == 0``, lane 3 operand value, lane 4 count 11, all argued
   * - 6
     - 1034802
     - 27 / 20
     - payload bit 28 (long count), ``big_extended[26]``, ``b_inf``
   * - 7
     - 1034802
     - 26 / 17
     - lane 5 gate enable, overflow after carry, presetn synchronizer edge, leading zeros at bit 1;
       control ``payload_active``, register file gate enable, lane 5 count of a zero, all argued
   * - 8
     - 1034802
     - 29 / 19
     - ``armed`` reset value, lane 3 count of a zero, both argued
   * - 9
     - 1034802
     - 27 / 18
     - carry test ignoring mantissa bit 0 (lane 7), early TLAST on a slot beat not flagged, leading
       one at bit 2 ignored (lane 7); control APB access without PSEL and PENABLE, lane 0
       ``add3_valid`` reset
   * - default
     - 19a3f15
     - 28 / 19
     - unchanged, all three argued above
   * - 9
     - 19a3f15
     - 30 / 18
     - control APB access without PSEL and PENABLE, lane 0 ``add3_valid`` reset

Every draw run at 1034802 and at 19a3f15 passed both bars. Draws 1, 6, 7 and 8 were not repeated at
19a3f15, which only adds cases to two runs. Two survivors of draw 9 are left. ``add3_valid``
without its reset follows ``add2_valid``, which is reset, so any reset of two clk cycles or more
clears it, and every reset of the specification is longer. The APB access mutant (``s_apb_psel &&
s_apb_penable`` stuck at 1) performs an access in every cycle with PREADY high, also on an idle bus.
It shows only when the idle bus carries a write to a register address. The bench drives one random
idle value between transfers and keeps it until the next one, so over a run it rarely lands on one
of the four addresses with PWRITE high. A bench that drew a new idle value in every pclk cycle would
catch it, and this is not done yet.

``--only gatesim`` passed every run on the synthesized netlist from three random starts and from all
ones, at about 30 s for the twelve runs per start, before the cases and checks above were added. The
final netlist did not exist yet, so that half of the check did not run. Run with run 05's
clock-tree database standing in for the final one, it passed all 24 items. In the whole sign-off
run on run 06's routed database, with every case and check above, gatesim passed all 24 items on
the synthesized and the routed netlists, and mutants passed both bars with the default draw (28 of
30 and 19 of 20).

STATUS bit 6 (release 1.3)
--------------------------

Release 1.3 adds STATUS bit 6 (nonfinite) as an ECO, so the released bench and cases stay as they
are and the ECO bench is the locked bench with eco/nonfinite/tb.patch applied to a copy. It reads its
cases from the folder given by ``+define+CASES_DIR``, which the patched case writer fills (Reference
model, section Non-finite results). EVENTS grows to 0x7E, and the bench predicts bit 6 of every
window from the result file: a window sets it when one of its result beats, or every candidate of a
duplicated one, has an exponent field of all ones. That prediction must agree with meta word 6. The
lines of the locked bench whose expectation changes are listed with their reasons in
eco/nonfinite/bench_changes.txt. The new tests sit in four of the twelve runs, since twelve is the
most that sign-off takes.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Stimulus
     - Checks
   * - special
     - nonfinite back to back, then window by window
     - bit 6 set by a product and a sum overflowing, an infinite x entry, a NaN entry, infinity times
       zero, rows written twice with non-finite values and a non-finite row 0, and clear for the
       largest finite value, flushed results and an infinity at row 40 of a 32-row window. Every
       case with a non-finite result (fp_special, arith, fp_directed, nan_payloads) now also expects
       bit 6.
   * - registers
     - nonfinite_traffic with RUN held, then its window 0 alone with the non-finite result held on
       m_res by m_res_tready low, and 21 clears of bit 6 at spread phases of the rounds
     - bit 6 set while windows 1 to 3 still stream, kept by a write of 0 and by writes to bit 0 and
       bits 31 to 7, which read 0, and clear in the access after its W1C with bit 4 kept. Set while
       the held result has not been taken, and set again within 200 ns of every clear
   * - reset_clk
     - rst_n pulsed for 120 ns while the non-finite result is held and window 1 computes, with a
       STATUS read and a W1C of bit 6 during the reset and a read right after it
     - bit 6 kept through the reset, clear in the first access after it, still clear with the
       engine idle, so the events held on the clk side were dropped, and set again after the
       restarted windows
   * - reset_pclk
     - presetn pulsed while window 0 drains, with the non-finite result sent during the reset and a
       STATUS read begun as presetn rises
     - bits 31 to 7 and 5 to 1 clear in that first access, then bit 6 set by the event that the clk
       side kept through the reset

The patched bench ran on the patched RTL in a scratch copy of the repository built with
Verilator, and passed all twelve runs at ``+period_ns=1.111`` (2.0 s of simulation together) and at
``+period_ns=1.0`` (2.0 s). The locked bench with tests/cases passed all twelve runs on the released
RTL at both periods (2.1 s and 2.0 s) and also on the patched RTL. The patched bench on the released
RTL failed special, registers, reset_clk and reset_pclk, each first on bit 6 reading 0. With
eco/nonfinite/break_nonfinite.py applied to a copy of the patched spmv_apb.sv, so that a write no
longer clears bit 6, it failed special, registers and reset_clk, for example::

   ERROR at 22304.700 ns [nonfinite_traffic non-finite result in mid-traffic]: STATUS in the access after clearing bit 6: register 08 reads 00000051, expected 00000010 under mask 0000007e

Eleven hand-made mutants of the new logic were run in the same way on those four runs. Ten failed:
bit 6 stuck at 0, the clear taken from any STATUS write, the event taken only at
the handshake, the event without output_valid, the exponent test on bits 30:24 only or on the NaN
only, the payload bit taken from the duplicate event, the accumulator not emptied by an answer, and
the accumulator or the event flop kept through a clk reset. A mutant in which a clear wins over a
round that arrives in its cycle passed, as below. A line coverage build of the twelve runs (Verilator
``--coverage-line``, not the sign-off measure) reached 677 of 678 RTL lines, the missing one being
STALLS saturation. signoff's coverage and mutant checks ran on the patched RTL and bench in the
ECO variants' sign-off runs (run 16, runs/17_eco_nonfinite.rst): 99.7% of lines and 99.3% of
branches, and 28 of 30 and 19 of 20 mutants caught, the survivors being the base's three.

What is not covered
-------------------

- STALLS saturation at 0xFFFF_FFFF needs 2^32 stall cycles and is not reached.
- Mode shift is not simulated here. scan_en and scan_in are held at 0, scan_mode is 1 only in the
  reset bypass part of reset_clk, and scan_out is not checked, since it is the chain output once the
  flow has stitched the chains.
- After a reset of one clock alone, events of the round in flight may be lost or may still arrive, so
  STATUS and STALLS are only bounded in the first read after a pclk reset, and exact again from the
  next clear.
- s_apb_prdata is not checked outside the access phase of a read, because the interface leaves it
  free.
- The bench runs at one clk period a grade (1.111 or 1.0 ns) and one pclk phase offset. The phases between the clocks change
  only by the slow drift and by the chosen reset and release times.
- A short x load in the first window after power-on leaves bank words undefined, so no case has one.
- FP corners are limited to the values of fp_directed, arith, fp_special and the other cases.
  fp_directed aims at the adder's sticky bit and the multiplier's range limits only. Other alignment
  and rounding patterns are judged by the mutant draws.
- Buffer waits under back-pressure are checked for results only; the exact count of a buffer wait
  comes from buffer_wait, with every TREADY high.
- Writes to STATUS or STALLS in the cycle in which an event round arrives are not aimed at, so the
  rule that the arriving event is kept is exercised only by chance. The clears of bit 6 with the
  event arriving in every round meet rounds at some phases (5 of 21 clears read 1 right after at
  1.111 ns, 3 with the mutant above), but the bench cannot see which clear met a round, so it checks
  only that the bit returns within 200 ns and that some clear acts.
- Between transfers the APB inputs hold one random idle value with PSEL low, so an access made
  without PSEL and PENABLE is seen only when that value happens to be a write to a register.
- The clk cycle in which an event round is answered cannot be seen at the ports and is not checked.
  Busy is checked as 1 throughout the engine's activity and 0 after it, not for the exact round in
  which it falls, so a change that only moves the answer, or the sample of the active level within
  a round, passes.
