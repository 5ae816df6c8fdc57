Runs 20 and 21: scan_en hold into the pclk endpoints
====================================================

Mode shift gave scan_en an input delay against clk alone, and the hold false path from clk to pclk
then removed hold on every path from scan_en to a pclk endpoint: the SE pins of chain 7 (the 58 pclk
flops) and the test enable of the register file's clock gate. Neither the flow's hold repair nor
sign-off timed that hold in any mode (design review R34). flow/shift.sdc now adds a pclk reference
for scan_en's minimum delay alone (f8e24c0)::

   set_input_delay {*}$pclk_outside -min 0 -add_delay [get_ports scan_en]

The same commit exempts a slot that starts a row from the lane's chunk_spacing assertion (R35). Both
grades were laid out again from empty build folders with the new constraints, and each ECO
nonfinite was made again on its new base.

Commits f8e24c0 of main, checked out clean into /work/r20_1000 and /work/r20_900, build/ linked to
empty folders /var/cache/r20_1000 and /var/cache/r20_900, 14 threads in every OpenROAD session.
Flow fixes followed during the runs, each committed and pulled into the run's checkout before the
stage that it changes ran again: 084d257 and 07e3bba (the ECO stage mends slew, R36) and bfae29d
(the ECO nonfinite traces the reset term through buffers). The other later commits change tests,
records, documents and the ECO configurations' setup goals (to the new base records).

- Run 20: ``make views GRADE=1000`` from 04:26, the 1.0 GHz grade.
- Run 21: ``make global_route`` then ``make views`` from 04:26, the 900 MHz grade, whose detailed
  route waited for run 20's route.odb.

The netlist
-----------

The assertion is not synthesized, but the synthesized netlist changed with it: 53,284 cells in
sign-off's count (synth_cells) against 53,232 in the release 1.3 record, and 53,294 against 53,242 in
yosys's statistics of a synthesis at 1.000 ns of this commit and of 4e2077e. 4e2077e's synthesis,
run twice, gave the same netlist (sha256 29b2fd94...) both times. chformal removes the assertion,
and the mapper's result depends on the order in which the elaborated module's cells come. Sign-off's
equivalence and rtl checks prove each new netlist against the RTL in both grades.

scan_en into the pclk endpoints
-------------------------------

At the tree's shift session the scan_en paths to pclk endpoints already met the repair's 19 ps
margin for paths from data inputs: the worst SE pin of chain 7 read +31.6 ps (run 20) and +23.2 ps
(run 21), and the register file's clock-gate test enable +101.1 ps (run 20), so no buffer was added
for them. The views read-back now reports scan_en to each clock's endpoints:

.. list-table::
   :header-rows: 1

   * - scan_en in mode shift (ps)
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - to clk endpoints, run 20 (1.0 GHz)
     - +3,791.2
     - +4,434.0
     - +64.6
     - +35.8
   * - to pclk endpoints, run 20 (1.0 GHz)
     - +5,421.3
     - +5,658.1
     - +71.1
     - +29.0
   * - to clk endpoints, run 21 (900 MHz)
     - +3,884.5
     - +4,535.5
     - +100.7
     - +41.9
   * - to pclk endpoints, run 21 (900 MHz)
     - +5,403.6
     - +5,646.9
     - +48.3
     - +18.1

Before the change no hold path from scan_en reached a pclk endpoint. The check's failure on that
was seen on run 21's build: a scratch run of flow/views.tcl wrote a shift.sdc view of 4e2077e's
constraints into the build's views folder (views.tcl writes to FLOW_DIR/views) while the own checks
ran, and the views read-back printed::

   SLACK shift SS scan_en_pclk setup 5401.4 hold none
   FAIL: shift SS: scan_en has setup and hold paths to pclk endpoints (setup 5401.4, hold none)

The view was written again by make from flow/shift.sdc and the read-back ran again on it (below).

Run 20: the 1.0 GHz grade
-------------------------

Stage times (s): synthesis 29, placement 460, the tree 403 and its shift session 341, global route
249 and its shift session 257 (setup +4.6 ps and hold +11.0 ps after repair, overflow 0), detailed
route 1,468 at 27.0 GB. The ECO stage's functional session found nothing to mend (setup +7.2 ps, hold
+10.7 ps); its shift session found one hold path under the 5 ps target (rst_n into
u_clk_reset.u_sync.u_stage1, +0.9 ps at FF) and added one buffer. Its detailed route ran while run
21's base route did, and the kernel killed it (signal 9 at 27.1 GB, 534 s): the loop that held run
21's route back had waited for run 20's route.odb only, and the ECO stage routes too. ``make views
GRADE=1000`` ran again after run 21's views; the shift session added the same buffer and routed it
with 0 markers (1,419 s, 29.2 GB; setup +325.0 to +325.1 ps, hold +0.9 to +10.6 ps), and the check
sessions read setup +7.2 / +184.0 ps and hold +23.3 / +10.6 ps at SS / FF in func.

Sign-off with --record (tests/signoff.sh on build/flow-1000, 2,684 s with the faults check's 1,763)::

   SIGNOFF PASS mealhada_spmv-1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: 7 passed, 0 failed

The own checks: floorplan, scan_shift, four_state, slvt_share, views (READBACK PASS) and abstract
(LEF_COMPARE PASS against release 1.1's abstract).

That sign-off ran on the build that the ECO stage of f8e24c0 made. The ECO stage changed after it
(the slew mend, run 21 below), so make was told (-o) to keep run 20's eco.odb for the ECO nonfinite
below, and the stage of the current flow (07e3bba) ran afterwards on a copy of run 20's build
(/var/cache/r20_check, ``make GRADE=1000 final``, 1,275 s, 29.3 GB): it read 0 pins over the slew
limit, added the same buffer, and wrote eco.odb and final.def byte for byte run 20's (sha256
a8740265... and d80ff9ab...). Its first try was killed by the kernel (24.2 GB) while two ECO
sign-offs ran beside it.

Run 21: the 900 MHz grade
-------------------------

Stage times (s): synthesis 28, placement 450, the tree 362 and its shift session 297, global route
258 and its shift session 236 (setup +5.5 ps and hold +6.8 ps after repair, overflow 0), detailed
route 1,882 at 26.6 GB. The ECO stage's functional session repaired 43 hold endpoints (worst -3.3 ps
at FF, u_mat_in.entry_data[0][177]) with 32 buffers and routed them with 0 markers.

Sign-off with --record then failed on slew (R36)::

   FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 4 pins over; worst u_gather.iss_bank[13]$_DFFE_PP_/SI 0.3434 ns (at most 0.32)
   SIGNOFF FAIL mealhada_spmv (not signed off): 28 passed; failed: electrical

One net: the QN of u_permute.written[0][28] (SDFHx1) drives two gates beside it and the scan input
of u_gather.iss_bank[13], 127 um west, through 24 fF of wire. The repairs before routing judge slew
on estimated wires; the ECO stage looked at setup and hold only. The stage now also reads the pins
over the slew limit from the extracted timing and gives each such net a BUFx4 beside its driver for
its loads more than 10 um away, and its check fails on any pin over the limit (084d257). Its first
form found no pin by the names that it built from the database, whose instance names escape the
brackets of bus bits, and insert_buffer only warned (RSZ-3015); the stage's functional session left
the 4 pins over the limit, and the run was stopped before its check. The loads now come from the
timer, and the stage stops when no buffer is added (07e3bba).

The ECO stage ran again on run 21's route.odb (``make views`` from 07:22, 1,699 s): its functional
session read 4 pins over the slew limit on 1 net and added one BUFx4 (eco_slew, at the driver,
170.4 / 112.3 um) and the same 32 hold buffers, routed 66 nets with 0 markers (1,209 s, 29.0 GB) and
left 0 pins over the limit; the shift session and the second functional session found nothing to
mend. The check sessions read setup +62.7 / +301.9 ps and hold +26.5 / +10.1 ps at SS / FF in func,
and 0 pins over the slew limit in each mode and corner. eco_check was seen to fail on run 20's
eco.odb in a scratch copy with the slew limit lowered to 200 ps (1,504 pins over the limit).

Sign-off with --record (``make signoff``, 1,084 s)::

   PASS  electrical   13 of 13 items passed
   SIGNOFF PASS mealhada_spmv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: 7 passed, 0 failed

The own checks: floorplan, scan_shift, four_state, slvt_share (0.18%, 113 of 62,380 cells), views
(READBACK PASS) and abstract (LEF_COMPARE PASS).

The ECO nonfinite on the new bases
----------------------------------

Each base's record went into runs/signoff.csv (3f915fd, 4e362a6), and each ECO configuration's setup
goal was set to its base's new record (0.007229 and 0.062677 ns), since the ECO must be no worse
than its base. ``make eco_signoff`` then made and signed off each ECO on its base's final database;
the 1.0 GHz one ran with ``-o build/flow-1000/eco.odb`` so that make kept run 20's base as it was
signed off.

The 1.0 GHz ECO stopped in its first minute::

   FLOW-ERROR: ECO nonfinite: place4201 is a BUFx2_ASAP7_75t_L, not INV*

The reset term of u_cdc.pending_x_format's AO22 comes, in this base, through a buffer that repair
placed after the inverter. The script's check did its job (a base of another structure stops it);
the trace now passes buffers before it looks for the inverter (bfae29d), and both grades ran through.

.. list-table::
   :header-rows: 1

   * - ECO nonfinite
     - 1.0 GHz, run 20
     - 900 MHz, run 21
   * - ECO script: cells added, fillers removed, nets routed, router markers
     - 19, 31, 51, 0 (1,248 s, 28.6 GB)
     - 19, 30, 51, 0 (1,162 s, 29.1 GB)
   * - setup swap at SS
     - 1 cell, +7.3 to +23.2 ps (target 8.2)
     - 1 cell, +62.7 to +71.8 ps (target 63.7)
   * - the ECO stage in the ECO's folder
     - nothing to mend in either mode
     - nothing to mend in either mode
   * - sign-off with --record
     - SIGNOFF PASS mealhada_spmv-1000-nonfinite, 30 passed, frozen 7 of 7, goals 11 of 11, faults 7 of 7
     - SIGNOFF PASS mealhada_spmv-nonfinite, 30 passed, frozen 7 of 7, goals 10 of 10, faults 6 of 6
   * - setup (base), hold
     - +21.845 ps (+7.229), +11.067 ps
     - +71.820 ps (+62.677), +9.318 ps
   * - cells moved, removed, added; nets rerouted
     - 0, 0, 19; 120
     - 0, 0, 19; 110
   * - own checks
     - 7 of 7
     - 7 of 7

Before and after
----------------

The bases against release 1.3's bases (runs 18 and 19, whose layouts are release 1.2's), from
runs/signoff.csv and the sign-off reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, release 1.3
     - 1.0 GHz, run 20
     - 900 MHz, release 1.3
     - 900 MHz, run 21
   * - setup, func, SS (ps)
     - +2.083
     - +7.229
     - +72.727
     - +62.677
   * - hold, worst corner (ps)
     - +9.460
     - +10.577
     - +9.892
     - +10.095
   * - scan_en hold to pclk endpoints, SS / FF (ps)
     - not timed
     - +71.1 / +29.0
     - not timed
     - +48.3 / +18.1
   * - endpoints under an exception (sign-off's count)
     - 415
     - 20,183
     - 415
     - 20,183
   * - synthesized cells (sign-off's count)
     - 53,232
     - 53,284
     - 53,232
     - 53,284
   * - cell area (um2)
     - 8,938.06
     - 8,945.03
     - 8,905.3
     - 8,890.07
   * - SLVT share
     - 0.51% (319)
     - 0.39% (245)
     - 0.18% (110)
     - 0.18% (113)
   * - power at TT (mW)
     - 70.1593
     - 70.2651
     - 64.7202
     - 64.6817
   * - static IR drop, worst rail
     - 1.01%
     - 1.11%
     - 1.11%
     - 1.22%
   * - wire length (um)
     - 358,016
     - 359,685
     - 356,397
     - 357,197

The count of endpoints under an exception grew because scan_en's pclk reference reaches every clk
flop's SE pin too, where the hold false path from pclk to clk takes it; those pins keep their hold
check from the clk reference. The worst setup path of the 1.0 GHz grade is now inside a lane's
adder (g_lane[3].u_fadd add1_shift[0] to add2_sum[26]), and of the 900 MHz grade a crossbar operand
register into lane 7's first multiplier stage (u_gather.op_x[228] to mul1_product[30]).

Not done
--------

- The release runs (``make release`` of one commit from empty build folders) were not made for
  these layouts; the sign-off ran with --record on the run builds.
- No drc draws beyond sign-off's own were made. eco/nonfinite/eco_windows.py on each ECO and its
  sign-off draw: 87 windows touched, 26 judged, 61 not (1.0 GHz); 89 touched, 28 judged, 61 not
  (900 MHz); ECO_WINDOWS FAIL on both, so R30 stays unmet.
