Mealhada-SPMV design review
===========================

Before any design work, the plan was reviewed from the requirements and the plan alone. The review
worked concrete cases through the plan and recomputed its budgets, and it kept only faults with a
failing case. Each finding below was fixed in the specification. The tests are runs of the top-level
testbench unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - Rows of 2 or 3 nonzeros without conflicts. A slot could wait up to 7 cycles in ISS for a result
       FIFO entry, so its x operand reached the multiplier in cycle 10 against the limit of 5.
     - The credit is checked as a slot moves from DEC to ISS, counting the slot already in ISS. ISS
       then waits on bank conflicts alone.
     - Assertion in spmv_gather that a conflict-free slot loads its lane operand registers within 5
       cycles of entering ISS, on the exact run (short_rows case) and the peak run.
   * - R2
     - high
     - WINDOW_ROWS of 40 with rows 32 to 39 empty. The second group is four header beats with no slot,
       so MATRIX never ended, or the next LOAD began with header beats still at the port and every
       later window was a group off. WINDOW_ROWS of 0 hung as well.
     - MATRIX ends when the TLAST of the window's last group has left DEC and ISS holds no slot of the
       window. WINDOW_ROWS outside 1 to 256 is refused with PSLVERR, and its reset value is 256.
     - sizes (windows of 1 empty row, of 40 rows with an empty second group and of 33 rows, each
       followed by a full window checked bit for bit, under the watchdog), registers.
   * - R3
     - high
     - presetn pulsed with no APB traffic. The register file's clock gate stayed closed, so RUN and
       WINDOW_ROWS kept their values through the synchronous reset and the engine ran on. Lane flops
       behind closed gates missed rst_n in the same way.
     - Each clock gate's enable includes its domain's synchronized reset, and a reset must last the
       synchronizer depth plus two edges.
     - reset_pclk mid-window without APB traffic (registers read back at reset values, engine stops
       after that window), reset_clk with lane FIFOs not empty (next window exact, no duplicate flag),
       both also on the netlist.
   * - R4
     - high
     - RUN cleared, WINDOW_ROWS changed and RUN set within 60 ns during group 2 of a 256-row window.
       The new size was taken mid-window and the engine hung or misframed. Clearing RUN during a LOAD
       abandoned the x load and misaligned the next one.
     - RUN and WINDOW_ROWS are sampled only when a window is about to start, and a window whose LOAD
       has begun always finishes. A WINDOW_ROWS write while RUN is 1 is refused with PSLVERR. busy
       shows from a CTRL write until a later event round arrives.
     - registers, toggling RUN and changing WINDOW_ROWS within 60 ns in group 2 and halfway through a
       LOAD, checking every window and that the new size applies from the next one.
   * - R5
     - medium
     - STALLS and the W1C bits of STATUS were copied from clk as snapshots, and no clear went back to
       clk, so a cleared bit came back with the next snapshot and STALLS never cleared.
     - The clk side sends events (error bits set and stall cycles counted since its last answer) and
       zeroes them as it answers. STATUS and STALLS live on pclk, so a clear acts at once.
     - registers (each error and some stalls raised, cleared, read in the next access and after 1 us),
       repeated across a pclk reset in reset_pclk.
   * - R6
     - medium
     - Four windows of 3-nonzero rows. A model counting beats and conflict stalls predicted 1,536
       cycles against about 1,990 in the block, 30% outside the 2% limit. The plan gave no credit rule
       and no start or end of the count.
     - N runs from the first accepted x beat to the last result beat with every TVALID and TREADY
       high. The specification gives the full cycle rule and the model follows it.
     - workload (N and M printed), and the exact run (conflicts, short_rows, length8, buffer_wait) with
       N equal to M
       exactly.
   * - R7
     - medium
     - Rows of exactly 8 nonzeros without conflicts and 4-entry lane FIFOs. Credits came back about
       32 cycles after a burst of four sums, so the last slot of each following group was held and
       peak fell to 7.6 to 7.9 nonzeros per cycle.
     - The FIFO depth is derived from the credit loop, which needs 5 entries. The specification sets
       6.
     - peak, and the exact run's length8 case, whose cycle count the model gives without a credit hold
       at L = 8.
   * - R8
     - medium
     - The core was sized at 46% of the final 48,000 cells, which include about 9,500 buffers that do
       not exist at floorplan, so the starting utilization would have read 40%.
     - The core is sized from the synthesized scan netlist plus the macros at 46%, about 166 x 119 um
       on the estimate.
     - tests/flow/check_floorplan (utilization on the floorplan database), with signoff's
       utilisation_pct recorded beside it.
   * - R9
     - medium
     - A group whose TLAST came one beat late. The extra beat was read as a header (a row length of
       16,256), and the engine consumed 65,028 beats of later windows. An early TLAST, or an x load
       with TLAST off beat 255, misframed in the same way.
     - A group always ends at its TLAST. Rows whose last slot did not arrive write nothing, beats past
       4 + 4L are dropped, and the format bit is set. An x load ends at TLAST or beat 255 and drops
       beats up to TLAST.
     - framing (a group one beat short and one beat long, an x load one beat short and one long, in
       mid-stream and in the last window, each followed by a good window checked bit for bit, flags
       checked).
   * - R10
     - medium
     - presetn released and a CTRL write begun in the same pclk cycle. The registers were still in
       synchronous reset when the access completed with PREADY 1, so the write was lost while the
       port reported success.
     - s_apb_pready is 0 while the synchronized presetn is asserted.
     - reset_pclk, with an access in the first cycle after presetn rises at several release phases,
       each read back.
   * - R11
     - low
     - Rows of 8 nonzeros. The next group's header for chunk c overwrote the header store 1 + c cycles
       after the last slot left DEC, but the sum reached the FIFO 7 + c cycles later, so a row index
       read at the FIFO belonged to the next group.
     - The row index travels with the last flag from DEC.
     - duplicates run, random case (random row permutations, at least two groups per window).
   * - R12
     - low
     - Two rows of one window with index 9. The value that the drain returned depended on the
       writer's round-robin state, which the model does not track.
     - Which value stays is free, and the duplicate flag is set.
     - duplicates (duplicates within one slot and across groups, either value accepted, flag
       checked).
   * - R13
     - low
     - Reserved M7 tracks are 0.192 um apart, so any M7 power strap wider than 0.032 um covered a
       reserved track.
     - M7 power is single-track wires on free tracks where M8 straps cross M6 straps.
     - tests/flow/check_floorplan (no M7 shape on a reserved track), and signoff's drc, routing and
       ir checks.

The same review found these parts sound: the 3-cycle gather path, the two-entry input buffer, the
spacing of at least four cycles between slots of one chunk under stalls and at window edges, and at
group edges except after a group cut short by an early TLAST (there a row's first slot, which reads
no accumulator, can follow sooner), the conflict rule and the STALLS count, the floating-point rules as a basis for a bit-exact
model, two back-to-back windows with a ready consumer, the turn from MATRIX to LOAD, the port and SRAM
timing budgets, the crossbar track count with a third of M7 reserved, the west pin density, the SLVT
cap, IR drop with supply pins on M9, and the run time and memory of a flat run.

Second review
-------------

The specification was then read against the requirements and the plan in the same way. Nothing was
run for this pass. It found six more cases, and each was decided in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - S1
     - high
     - WINDOW_ROWS of 32 and an empty next group. Matrix beats of the next window could pass the
       decoder before that window's MATRIX phase.
     - The input stage counts TLASTs and accepts exactly the window's G groups, so later beats wait at
       the port.
     - turns case (32-row windows back to back with an empty window between full ones), run with
       N equal to M.
   * - S2
     - high
     - A reset of pclk alone changed WINDOW_ROWS while the clk side still saw RUN at 1 and could start
       a window.
     - RUN is reset first and WINDOW_ROWS one pclk cycle later. The clk side sees RUN fall within
       three clk cycles (3.3 ns), well inside those 10 ns.
     - reset_pclk at a window boundary.
   * - S3
     - medium
     - STATUS busy had no path from the engine, so software could not tell when the last window had
       drained.
     - Each event round carries the engine's active level. busy is the level of the last round, or 1
       after a CTRL write until a round that began after it arrives.
     - registers, polling busy after RUN is cleared.
   * - S4
     - high
     - A short x load could bring the next MATRIX forward while results of the previous window were
       still in the lane FIFOs, so the two windows' results mixed in one buffer.
     - WAIT ends only when every credit of the previous window has returned.
     - turns case, whose fifth window has a one-beat x load right after a window of rows of length 8,
       run with N equal to M; buffer_wait for the wait on a draining buffer.
   * - S5
     - medium
     - The shortest legal rst_n pulse could pass unseen by the pclk side, and the clk reset event was
       lost.
     - A reset must stay low for the synchronizer depth plus two edges of both clocks (40 ns). The
       pclk side abandons a round while it sees the clk reset, and after its reset the clk side answers
       only a request that it has first seen low.
     - reset_clk with 40 ns pulses at several phases of a round.
   * - S6
     - medium
     - The raw rst_n drove the stream handshakes, so s_mat_tready, s_x_tready and m_res_tvalid could
       change between clk edges.
     - Each of the three is its flop ANDed with the synchronized reset, so it changes only after a clk
       edge.
     - reset_clk, checking that those outputs change only at clk edges.

Lane count
----------

After the first synthesis, a change to seven lanes, which would have come nearer the size estimate,
was reviewed in the same way against the specification's cycle rule and the measured counts. It found
three cases. The change was withdrawn and eight lanes stay.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R14
     - high
     - Seven lanes, WINDOW_ROWS of 256, every row of length 8, no conflicts. A group holds 28 rows, so
       the window needs ceil(256/28) = 10 groups. The last has four rows but still 32 slot beats, and
       the 2,048 nonzeros take 320 slot beats, a peak of 6.4 and not 7.0. Only eight lanes fill a
       256-row window with whole groups.
     - The change was withdrawn. Eight lanes give 8.0 on a 256-row window.
     - Lane-count run record (Lane count after trial synthesis), which gives the 256-row peak of six,
       seven and eight lanes from the cycle rule beside their cell counts. No RTL test, since the
       seven-lane RTL was never written.
   * - R15
     - medium
     - The counts of the frozen RTL (53,232 synthesized, 55,738 after placement with eight lanes,
       4,282 cells a lane) put six lanes nearest 48,000 cells after placement (about 46,800), not
       seven (about 51,300). The estimate also counted the tree and repair buffers, and on that basis
       even six lanes give about 52,200.
     - The lane count was decided on the measured counts and the throughput per cell, which is best
       with eight lanes. The planned size was corrected to the measured counts.
     - Lane-count run record, with synthesized and placed counts of six, seven and eight lanes
       (eight measured in run 06, six and seven scaled from its lane size, since the frozen RTL's
       decoder and gather are eight lanes wide).
   * - R16
     - medium
     - Seven lanes with lane field 7 ignored. A source that still packs eight rows per chunk loses four
       rows per group, the drain returns +0.0 for them and no status bit is set. A field-7 row longer
       than the others either sets the format bit or stretches the group.
     - None needed. With eight lanes every lane field is used.
     - None needed.

Review of the area and power recovery (release 1.1)
---------------------------------------------------

The plan to recover the hold buffers, clock power and area of release 1.0 was reviewed against the
requirements, the locked limits, release 1.0's run records and its flow scripts, by reading. Each
finding changed the plan, and each has the run or check that answers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R17
     - high
     - Skew, leakage and clock power of the new release are compared with 1.0's, but 1.0 has only
       signoff's global clock skew, its power is rounded to 0.1 mW, and a rebuild to global route has
       no routed extraction, so no target can be judged and no margin sized.
     - 1.0's own build was measured with the scripts that judge the new one: hold buffers on the
       final database by one rule, skew between registers that talk defined beforehand at SS on the
       final SPEF, power unrounded from a signoff run with its own --out.
     - Run 09 (runs/12_hold_baseline.rst), with each script seen to fail on a bad input.
   * - R18
     - high
     - A margin lowered in one mode saves nothing on SI pins: the scan flop's hold check on SI has no
       condition, so mode func times QN to SI with scan_en at 0, and the higher of the two modes'
       margins puts a buffer on every SI. Lowering both exposes the scan_in paths whose first flop
       is clocked late against the mean arrival.
     - Margins by endpoint class, the same in both modes, each sized from the class's measured shift
       between stages, in flow/hold_margins.tcl, which only the repair sessions read after the mode's
       SDC. scan_in has a class of its own (36 ps at the tree, 32 at global route), sized from the
       29.4 ps that scan_in[5] lost at SS. flow/func.sdc and flow/shift.sdc are unchanged.
     - Hold endpoints under margin by class at the tree, global route and the routed extraction, on
       1.0's build (run 09), on each new attempt (run 10) and on the release build (run 12).
   * - R19
     - high
     - A tree margin below global route's (start 3a of run 07: 15 ps against 20) left global route
       5,344 endpoints, whose repair had not finished its first pass after 35 minutes.
     - Each class's tree margin is its global-route margin plus the loss from the tree to global
       route that 99% of its endpoints near the margin stayed within, so global route repairs the rest.
     - Endpoints repaired at global route per attempt, in run 10's record.
   * - R20
     - high
     - Margins near run 06's leave a residual that the routing ECO must repair inside the release run,
       but its shift session never reached routing, it stops on DRT-1231 and leaves RSZ-0064
       endpoints, its last session times func alone, and one session took 6,017 s and 26.4 GB.
     - flow/eco.tcl retries a route that stops on DRT-1231 with the wires around the pin removed,
       buffers the endpoints that hold repair leaves, and make eco ends with a timing session for
       each mode and corner (flow/eco_check.tcl) that fails the stage on a negative slack.
     - The ECO on a new routed build with a residual in both modes, with its time and memory (run 10).
       In the release run (run 12) it found nothing to mend; the fallback and the retry have met no
       case that needs them.
   * - R21
     - medium
     - Re-stitching the chains after the tree without rewriting scan_chains.txt passes CI and the own
       checks, which check lengths, membership and the chain ends, while the scan_chain_skips_flop
       fault picks flops that are no longer neighbours. A re-stitch after hold repair leaves that
       repair's SI buffers without loads, and one that splits a synchronizer fails crossings.
     - The chains are re-stitched in flow/cts.tcl before its hold repair, with the synchronizer stages
       kept together and in order and chain 7 on pclk alone, and scan_chains.txt is rewritten in the
       same session.
     - tests/flow/check_floorplan.tcl compares the traced order of every chain with scan_chains.txt
       (seen to fail on a swapped pair); scan shift and the floorplan check on cts.odb (runs 10
       and 12).

Review of the 1.0 GHz grade (release 1.2)
-----------------------------------------

The plan for a second speed grade at 1.000 ns was reviewed against the requirements, the locked
limits and bench, release 1.1's run records and the flow and sign-off scripts, by reading. Each
finding changed the plan, and each has the run or check that answers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R22
     - high
     - A flow change made for the fast grade but taken by every build (the input column clocked at the
       mean arrival) removes about 2,400 input hold buffers from the 900 MHz build too, about 170 um2
       against the record's 2% band of 178 um2 on 8,905.3 um2, and moves hold, wire and power, so the
       900 MHz grade's release fails against its record.
     - One variable, GRADE in flow/flow.mk, selects the grade; every setting of the fast grade is taken
       only when it does, and the default build's constraints and settings are unchanged. A change
       wanted for both grades is a 900 MHz change, rebuilt and recorded again with its cause.
     - The default grade's synthesized netlist equals run 12's byte for byte, and both mode SDCs,
       read on run 12's database and written back by the timer, equal those of release 1.1's SDC
       files line for line (runs/15_speed_grade_1000.rst). The default grade's release run of
       release 1.2 (run 15, runs/16_release_1.2.rst): final DEF byte for byte run 12's, record 21 of
       21, and 103 of 104 sign-off figures equal (the RTL simulation's wall time differs).
   * - R23
     - high
     - The bench and its cases are locked and compare cycle counts exactly, so an added stall, gather
       or FP stage fails the bench in both grades, and new cases fail the lock.
     - The fast grade keeps every cycle count: no RTL change was needed (runs/15_speed_grade_1000.rst),
       and any would be limited to restructured or duplicated logic and logic moved to registers that
       already exist.
     - signoff run --only lock,design,bench,coverage,mutants at 1.000 ns (run 13: 3,667 cycles as at
       1.111 ns, all 12 runs passing) and in CI at both periods.
   * - R24
     - medium
     - The sign-off step reads and deletes build/signoff/mealhada_spmv/report.json and empties
       build/signoff_checks; a fast grade with another name writes elsewhere, so its release fails on
       a PASS, or reads the other grade's PASS when both run. A name template that renames the 900 MHz
       grade drops its 21 recorded rows. Two builds at once need twice 26.6 GB.
     - The default grade keeps the bare name and its rows; the fast grade is mealhada_spmv-1000,
       named in its own include (signoff/grade_1000.toml), with its own record rows; tests/signoff.sh
       takes the report, check and work folders from the grade and checks that the report names it.
       The two release runs go one after the other.
     - Each grade's report.json names its grade and period_ns (runs 14 and 15: mealhada_spmv-1000 at
       1.0, mealhada_spmv at 1.111); runs/signoff.csv holds one block of rows a grade, and run 13's
       --record of the fast grade added its 19 rows and kept the other grade's.
   * - R25
     - medium
     - The locked limits accept any period up to 1.111 ns, and 1111 was written in func.sdc, shift.sdc,
       flow/flow.mk, tests/own/views_abstract.tcl and tests/bench/run.sh. A session that misses the
       variable times the fast grade at 1.111 ns and passes.
     - Every period figure comes from flow/grade.sh's table through GRADE: the SDCs read
       CLOCK_PERIOD_PS and stop when it is unset, the sign-off configuration gives each mode the
       grade's value, and the fast grade's include carries a goal of period_ns at most 1.000 ns with a
       fault (tests/faults/default_period.patch) that times the fast build at 1111 ps.
     - The fast grade's report.json shows period_ns 1.0 and its faults check catches the planted
       fault (run 14: caught by sdc:target/clk, 1.111 ns against the target of 1.000 ns). A first
       entry that named the goals check was refused by the signoff command (run 13), since a goal
       cannot catch a fault; none of the grade's views holds a 1,111 ps bound.
   * - R26
     - medium
     - Clocking the input column at the mean takes 11 ps (matrix) and 25 ps (x load) from input setup
       at SS, and paths without hold buffers lose it outright.
     - The input column's clock is left as it is: input setup met at 1.000 ns without it (run 13), so
       the hold and area measure was not taken in either grade.
     - Endpoint slack per interface at SS and FF at global route (run 13).

Review of the functional ECO (release 1.3)
------------------------------------------

Release 1.3 adds STATUS bit 6 (nonfinite) to both grades as an ECO on each grade's released
database. The plan was read against the requirements, the locked bench and limits, release
1.2's run records and the flow and sign-off scripts, by reading. Each finding changed the plan, and
each has the run or check that answers it (runs/17_eco_nonfinite.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R27
     - high
     - The plan patched copies of tests/bench (which holds only run.sh) and tests/model, while the
       bench is tb/tb_mealhada_spmv.sv and each case's expected STATUS is written into tests/cases by
       model/make_cases.py. The ECO's design description would still name the locked bench and
       cases, which compare STATUS under the mask 0x3E and read the full word only after a reset of
       both clocks or before any window, so they pass on the patched RTL. Coverage passes too, and a
       mutant in the new logic can survive within the bars: SIGNOFF PASS with bit 6 never tested.
     - eco/nonfinite/tb.patch and model.patch patch copies of tb/ and model/ in the ECO's folder, the
       patched case writer writes a copy of the cases there, and the ECO's design description
       (eco/nonfinite/eco_design.py) names the copies, with the bench reading its cases through
       CASES_DIR. The new tests sit in four of the twelve runs. The fault nonfinite_not_cleared
       (eco/nonfinite/break_nonfinite.py) stops a write from clearing bit 6 in the patched RTL.
     - The patched bench passes all twelve runs on the patched RTL at 1.111 and 1.000 ns and fails
       four of them on the released RTL, each on bit 6 (doc/verification.rst). signoff's faults
       check caught nonfinite_not_cleared by the bench on the 900 MHz ECO (6 of 6 faults). The
       locked bench passes on the released RTL in CI at both periods.
   * - R28
     - medium
     - Rows at or above WINDOW_ROWS are written into the result buffer but never sent. Detecting at
       the buffer's write port sets bit 6 for such a row while every result delivered on m_res is
       finite.
     - The event flop in spmv_permute reads the output register and its valid flop only, so it sees
       exactly the results that m_res presents, and no port path, SRAM output or lane path gains
       logic. m_res_tready is not read, since it is a port: a presented result is committed by
       AXI4-Stream, so the event may come before the beat is taken (doc/interface.rst).
     - special runs case nonfinite with an infinity at row 40 of a 32-row window and finite
       delivered rows: bit 6 stays 0.
   * - R29
     - medium
     - The ECO stitches a new SDFHx1 (QN only) into a clk chain, so the chain grows by one and its
       parity flips, but the chain description written by the tree stage is not rewritten: the scan
       checks fail on scan flops on no chain, the floorplan check fails the chain order, and the
       inherited fault entries cannot pass on a clean copy of the ECO's folder, so the faults check
       fails.
     - Every new flop is a scan flop on its neighbour's clock net, stitched in front of the nearest
       scan flop of its clock. eco/nonfinite/chains.tcl writes scan_chains.txt again by following
       each chain from its scan_in port through buffers and inverters to its scan_out port (seen to
       write run 12's file byte for byte from run 12's database, and to fail on a joint with two SI
       pins). The ECO's folder holds final.odb, final.def, scan_chains.txt, floorplan.odb and the
       views, as the base's does.
     - Scan shift through every chain, the floorplan check with the chain order, and signoff's faults
       check with the base's five entries, on each ECO'd database.
   * - R30
     - medium
     - drc judges 56 of the die's 280 windows. The ECO's cells and rerouted wires fall in a few
       windows, and the draw most likely misses the refilled and rerouted area, where deck-only
       rules (filler implant abutment) can break while the routing check passes.
     - eco/nonfinite/drc_draws.sh adds draws (--seed, own --out each) and
       eco/nonfinite/eco_windows.py lists the windows that hold an added cell or a rerouted net's
       wire (both DEFs compared) and fails while one of them is unjudged.
     - eco_windows.py on each ECO'd build with its draws (runs/17_eco_nonfinite.rst). On the release
       builds (runs 18 and 19, runs/18_release_1.3.rst), after eco_windows.py was corrected to
       drc's own window grid (the die's width over 20 by its height over 14, read from the draws'
       clips and markers; the first version used flow/drc_windows.py's 10 um grid): not met. 1.0 GHz:
       the sign-off draw and seeds 1 to 33, 0 judged markers in each, 89 of 91 touched windows
       judged, (14,9) and (18,1) not. 900 MHz: the sign-off draw and seeds 1 to 18, 0 judged
       markers, 100 of 102 judged, (2,1) and (18,1) not. Window (18,1), decap cells and the new
       wire only, was drawn by none of the 53 draws.
   * - R31
     - medium
     - In release 1.3 the first grade routes its ECO after its base sign-off, at about the time the
       second grade's base is in detailed route, and the ECO's detailed route works on the whole
       block with a peak never measured, so two routes can exceed the 47 GB machine.
     - The two grades' release runs go one after the other, and the ECO route's time and memory are
       measured in its first run.
     - The ECO script's session, detailed route included, took 714 s at 26.9 GB peak on the 900 MHz
       grade on an otherwise idle machine, and 1,025 s at 27.2 GB on the 1.0 GHz grade beside the
       900 MHz grade's sign-off (run 16). In the same run a routing repair of
       the flow's ECO stage on one grade overlapped the ECO route of the other and was stopped before
       both reached their peak. In release 1.3's release runs the 900 MHz grade's run began when the 1.0 GHz grade's ECO
       route had ended, so no two detailed routes ran at once: the ECO route took 825 s at 26.9 GB
       (1.0 GHz, run 18, on an otherwise idle machine) and 1,291 s at 27.7 GB (900 MHz, run 19,
       beside four drc draws), and the machine's memory in use stayed under 40 GB (a sample every 30
       s).
   * - R32
     - low
     - The plan bounded the ECO's worst setup slack by "+2.1 ps", while the base records
       setup_slack_ns 0.002083. A goal of 0.0021 fails on an untouched worst path, and the routing
       ECO repairs only negative slack, so it cannot win back a loss between 0 and 2.083 ps.
     - The goals use the recorded figures (0.072727 and 0.002083 ns). The ECO's route moved base
       paths too (clock trunks near the new cells were rerouted, and the worst path lost 0.4 ps), so
       eco/nonfinite/setup_swap.tcl takes every endpoint under the record plus 1 ps and swaps the
       slowest stage of its worst path to the SLVT twin of its cell, in place, until none is left.
     - The ECO variants' goals against runs/signoff.csv (run 16).
   * - R33
     - medium
     - The plan listed the signal layers M1 to M7 as the [frozen] table's layers, but the listed
       layers are those that must not change, so every rerouted net fails the check.
     - The [frozen] layers are the power layers M8 and M9, which the ECO must not touch; the grid
       below and the free M7 tracks are held by the grid, IR and floorplan checks.
     - signoff frozen on each ECO'd database.

Faults found after release 1.3
------------------------------

These faults of the released blocks were found after release 1.3: R34 in the shift constraints, R35
in the lane's assertion, and R36 by sign-off of the layout that fixed R34. Each has the run or test
that answers it (runs/19_scan_en_hold.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R34
     - high
     - Mode shift gave scan_en an input delay against clk alone, and the hold false path from clk to
       pclk then removed hold on every path from scan_en to a pclk endpoint: the SE pins of chain 7
       (58 flops) and the test enable of the register file's clock gate. No mode timed that hold, so
       neither the flow's repair nor sign-off saw it, and a tester edge with 0 ns of hold could
       shift or capture the wrong value in the pclk chain.
     - shift.sdc adds a pclk reference for scan_en's 0 ns minimum only (-add_delay). The pclk
       endpoints get hold checks and repair at every corner, and no setup path starts from pclk, so
       the 1.111 ns crossing bound stays off the scan_en tree.
     - tests/own/views_interfaces.tcl reports scan_en to clk and to pclk endpoints apart and fails
       when either has no hold path (seen failing on a view of the old constraints). Runs 20 and 21:
       scan_en's hold to pclk endpoints +71.1 / +29.0 ps (1.0 GHz) and +48.3 / +18.1 ps (900 MHz)
       at SS / FF, with no buffer added for them; to clk endpoints +64.6 / +35.8 and +100.7 / +41.9
       ps.
   * - R35
     - medium
     - An early TLAST on a slot of chunk 0, 1 or 2 that bank conflicts hold in ISS. The next group's
       header beats take no ISS cycle, so its first slot of that chunk reaches a lane one to three
       cycles after the cut slot, and chunk_spacing stopped the simulation, although results, the
       format bit and STALLS were right.
     - The assertion exempts a slot that starts a row (op_first), which reads no accumulator. It is
       not synthesized, but the netlist's structure changed with it (53,284 cells against 53,232),
       since the elaborated module's order feeds the mapper.
     - tests/unit/framing (the whole block, four cases) and the lane unit bench's cut groups fail
       on the old assertion and pass on the new one (doc/verification.rst).
   * - R36
     - medium
     - Slew is repaired before routing on estimated wires. In run 21 one scan-joint net from the
       permutation column to the gather stage (24 fF of wire on an SDFHx1) read 343.4 ps of slew at
       SS once extracted, against the 320 ps limit, and sign-off's electrical check failed.
     - The ECO stage reads the pins over the slew limit from the extracted timing and gives such a
       net a BUFx4 beside its driver for its loads more than 10 um away; its check fails the stage
       on any pin over the limit.
     - Run 21's ECO stage found the 4 pins on 1 net and added one BUFx4; sign-off then passed
       electrical 13 of 13 (worst slew 269.3 ps at SS). eco_check failed on run 20's eco.odb with
       the limit lowered to 200 ps in a scratch copy (1,504 pins).
