Runs 17 to 19: the release runs of release 1.3
==============================================

Release 1.3 is the ECO nonfinite (STATUS bit 6) on each grade's released base. Its release runs
build each grade from an empty folder with ``make release``, which signs off the base with
--release and then makes and signs off the ECO on that base's final database (eco/nonfinite/eco.mk).
The ECO and its first records are run 16's (runs/17_eco_nonfinite.rst).

Commit 9fe905e of main, checked out clean, each checkout with build/ linked to an empty folder under
/var/cache. The commits after 9fe905e change CI (tests/ci.sh), tests/own/four_state.sh (it takes
DESIGN_JSON, whose default, design.json, gives the file list that it read before), the own checks'
report scripts (eco/nonfinite/eco_windows.py, eco/nonfinite/handoff_tables.py), the documents, the
run records and the layout pictures, none of the flow's inputs; the release runs used 9fe905e's
files throughout, and the later scripts were run from /work/main on their builds where named.
Every OpenROAD session ran with the 14 threads of flow/flow.mk.

- Run 17 (``make release GRADE=1000`` in /work/rel13_1000) built the 1.0 GHz base to its views and
  was in its base sign-off when the session that ran it ended; it has no verdict. Its final DEF
  (sha256 fc4336a3...) is that of run 18 below.
- Run 18: ``make release GRADE=1000`` in /work/rel18_1000 on /var/cache/rel18_1000, started at
  17:55 on an idle machine.
- Run 19: ``make release`` in /work/rel19_900 on /var/cache/rel19_900, started by a shell loop
  outside the repository at 19:52:00, when run 18's ECO sign-off began, after run 18's ECO route
  had ended (19:42:56), so that no two detailed routes ran at once (R31). Run 19's base stages
  shared the machine with run 18's ECO sign-off and with the drc draws below, so the wall times of
  both are longer than on an idle machine; their results do not depend on it, since every stage
  runs with its fixed thread count.

Run 18: the 1.0 GHz grade
-------------------------

``make release GRADE=1000`` ended with status 0 after 3 h 6 min 53 s (GNU time; peak resident 26.9
GB, in the ECO's detailed route; 428% of a CPU on average).

The base, 17:55 to 19:28:

- Synthesis to views in 58 min. The final DEF is byte for byte run 17's (sha256
  fc4336a33cd130326ac75055d78b30952337a668ddff02ec6f526a62c89836bc), and flow/layout_picture.py on
  it draws runs/layout_1000.png byte for byte, the picture of run 14 (release 1.2), whose DEF's hash
  was not recorded; with record 21 of 21 matched, the base is taken to be release 1.2's 1.0 GHz
  block. Stage times (s): synthesis 28, floorplan 8, power grid 41,
  placement 222, the tree 370 and its shift session 326, global route 237 and its shift session 239,
  detailed route 1,498 at 26.6 GB, the ECO stage's three sessions 68, 68 and 65 (nothing to mend),
  the SPEF 84.
- ``SIGNOFF PASS mealhada_spmv-1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels``,
  ``record 21 of 21 items passed`` against the grade's rows of runs/signoff.csv, faults 6 of 6 (1,401
  s); the sign-off step took 2,046 s with the own checks beside it: floorplan (22 s), scan_shift (50
  s), four_state (19 s), slvt_share (1 s), views (234 s, READBACK PASS), abstract (0 s);
  ``signoff: 7 passed, 0 failed``.

The ECO, 19:28 to 21:02:

- The ECO script (eco/nonfinite/eco.tcl) on the base's final database: 19 cells added, 25 filler
  cells under them removed, 48 nets routed, 0 router markers; the four new flops stitched as in run
  16 (u_permute.ev_nonfinite in front of u_permute.m_res_tdata[26], 1.0 um away; the two CDC flops
  in front of u_cdc.pending_stalls[10] and u_cdc.round_offset_range; u_apb.status_errors[6] in
  front of u_apb.stalls[6]). The detailed route read 604,259 guides and left 256, 128, 120, 7, 1, 1
  and then 0 markers; the session took 825 s at 26.9 GB.
- setup_swap.tcl: ``1 cells swapped, setup 1.9 to 3.8 ps at SS against a target of 3.1 ps``
  (g_lane[7].u_lane.u_fadd.add1_shift[0], SDFHx2 to its SLVT twin), 54 s.
- The flow's routing ECO on the result found nothing to mend in either mode (func: setup 3.8 ps,
  hold 9.5 ps; shift: setup 329.3 ps, hold 9.5 ps), then the final database, GDS and views.
- ``SIGNOFF PASS mealhada_spmv-1000-nonfinite: 31 passed; not applicable: antenna, rebuilt,
  levels``, ``record 21 of 21 items passed`` against run 16's row, faults 7 of 7 (3,366 s, beside
  run 19 and the drc draws); goals: cells moved 0, removed 0, added 19, nets rerouted 102, setup
  slack 3.768 ps (at least the base's 2.083); frozen: ports, placement, pins, pin order, outline, M8
  and M9 unchanged. The sign-off step took 4,205 s; own checks: floorplan (23 s), scan_shift (45 s),
  four_state (22 s), slvt_share (1 s), views (363 s, READBACK PASS), abstract (0 s, against release
  1.1's abstract); ``signoff: 7 passed, 0 failed``.
- Afterwards on the same build: ``DESIGN_JSON=build/flow-1000/nonfinite/design.json
  OWN_BUILD=build/own-nonfinite tests/own/four_state.sh rtl``: ``FOUR_STATE PASS`` on the patched
  RTL.

Figures, base against ECO (report.json of each sign-off run):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Setup, func, SS
     - +2.083 ps
     - +3.768 ps
   * - Hold, worst corner
     - +9.460 ps
     - +9.528 ps
   * - Cells (synthesized), flops
     - 53,232, 9,933
     - 53,338, 9,937
   * - Cell area
     - 8,938.06 um2
     - 8,940.82 um2
   * - Wire length
     - 358,016 um
     - 358,265 um
   * - Power on the workload at TT
     - 70.1593 mW
     - 70.1645 mW
   * - IR drop, VDD and VSS
     - 0.85% and 1.01%
     - 0.85% and 1.01%
   * - clk port skew, func, SS
     - 36.3 ps
     - 36.3 ps

The picture runs/layout_1000_nonfinite.png was drawn from run 18's ECO DEF by
``$PYTHON_EXE eco/nonfinite/picture.py /work/rel18_1000/build/flow-1000/final.def
/work/rel18_1000/build/flow-1000/nonfinite/final.def runs/layout_1000_nonfinite.png 900``
(``picture: 19 ECO cells in 2 rings``).

Run 19: the 900 MHz grade
-------------------------

``make release`` ended with status 0 after 2 h 24 min 50 s (GNU time; peak resident 27.7 GB, in
the ECO's detailed route; 543% of a CPU on average), at 22:16:50.

The base, 19:52 to 21:24, beside run 18's ECO sign-off and the drc draws:

- Synthesis to views in 75 min. The final DEF (sha256
  fc903148bd6cc78778c48ac137fc02a4e78cd66ee2cf511c78db33dc95d1fff1) drawn by flow/layout_picture.py
  gives runs/layout.png byte for byte, the picture of runs 12 and 15: the base is release 1.1's and
  1.2's 900 MHz block. Stage times (s): synthesis 33, floorplan 8, power grid 51, placement 618, the
  tree 366 and its shift session 313, global route 240 and its shift session 259, detailed route
  1,959 at 26.9 GB, the ECO stage's three sessions 105, 111 and 92 (nothing to mend), the SPEF 82.
- ``SIGNOFF PASS mealhada_spmv: 30 passed; not applicable: frozen, antenna, rebuilt, levels``,
  ``record 21 of 21 items passed`` against run 11's rows of runs/signoff.csv, faults 5 of 5 (156 s);
  the sign-off step took 976 s with the own checks beside it: floorplan (34 s), scan_shift (82 s),
  four_state (20 s), slvt_share (0 s), views (266 s, READBACK PASS), abstract (0 s);
  ``signoff: 7 passed, 0 failed``.

The ECO, 21:24 on:

- The ECO script: 19 cells added, 26 filler cells under them removed, 50 nets routed, 0 router
  markers; u_permute.ev_nonfinite stitched in front of u_permute.m_res_tdata[26] (1.1 um away), the
  CDC flops in front of u_cdc.pending_x_format and u_cdc.round_x_format, u_apb.status_errors[6] in
  front of u_apb.reg_window_rows[7]. The detailed route read 603,149 guides and left 258, 125, 122,
  1 and then 0 markers; the session took 1,291 s at 27.7 GB (beside four drc draws; 714 s in run
  16 on an idle machine).
- setup_swap.tcl: ``2 cells swapped, setup 72.3 to 78.2 ps at SS against a target of 73.7 ps``
  (u_gather.iss_same_bank[0][1], SDFHx1, and u_permute.logic_649, INVx3, to their SLVT twins), 56
  s.
- The flow's routing ECO found nothing to mend (func: setup 78.2 ps, hold 5.5 ps; shift: setup
  434.9 ps, hold 5.5 ps, the flow's own figures at its hold target of 5 ps).
- ``SIGNOFF PASS mealhada_spmv-nonfinite: 31 passed; not applicable: antenna, rebuilt, levels``,
  ``record 21 of 21 items passed`` against run 16's row, faults 6 of 6 (152 s); goals: cells moved 0,
  removed 0, added 19, nets rerouted 106, setup slack 78.163 ps (at least the base's 72.727); frozen
  7 of 7 (ports, placement, pins, pin order, outline, M8 and M9 unchanged). The sign-off step took
  1,214 s; own checks: floorplan (26 s), scan_shift (65 s), four_state (31 s), slvt_share (2 s), views
  (415 s, READBACK PASS), abstract (0 s); ``signoff: 7 passed, 0 failed``.
- Afterwards on the same build: ``DESIGN_JSON=build/flow/nonfinite/design.json
  OWN_BUILD=build/own-nonfinite tests/own/four_state.sh rtl``: ``FOUR_STATE PASS``.

Figures, base against ECO (report.json of each sign-off run):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Setup, func, SS
     - +72.727 ps
     - +78.163 ps
   * - Hold, worst corner
     - +9.892 ps
     - +10.182 ps
   * - Cells (synthesized), flops
     - 53,232, 9,933
     - 53,338, 9,937
   * - Cell area
     - 8,905.30 um2
     - 8,908.06 um2
   * - Wire length
     - 356,397 um
     - 356,605 um
   * - Power on the workload at TT
     - 64.7202 mW
     - 64.7248 mW
   * - IR drop, VDD and VSS
     - 0.97% and 1.11%
     - 0.97% and 1.11%
   * - clk port skew, func, SS
     - 37.1 ps
     - 37.3 ps

Every figure of both ECO sign-off runs that runs/signoff.csv records equals run 16's (record 21 of
21 in each), so the release runs repeat run 16's ECO on both grades.

The picture runs/layout_nonfinite.png was drawn from run 19's ECO DEF by
``$PYTHON_EXE eco/nonfinite/picture.py /work/rel19_900/build/flow/final.def
/work/rel19_900/build/flow/nonfinite/final.def runs/layout_nonfinite.png 900``
(``picture: 19 ECO cells in 2 rings``).

drc draws on the ECO'd builds (R30)
-----------------------------------

drc judges a draw of 56 of the die's 280 windows. R30 asks that every window holding an added cell
or a changed wire of a rerouted net be judged. More draws ran on each ECO'd build from its release
checkout, by eco/nonfinite/drc_draws.sh in batches (``eco/nonfinite/drc_draws.sh GRADE FIRST LAST
PARALLEL``: ``signoff run signoff/mealhada_spmv.toml --only drc --seed N -j 3 -D grade=GRADE-nonfinite
-D flow=build/flow[-1000]/nonfinite`` with its own --out each), two to four at a time beside the
release runs, from 19:52 to 23:12, when they were stopped for the landing (the draws still running
then, seeds 19 to 22 at 900 MHz and 34 and 35 at 1.0 GHz, were killed and are not counted).
eco/nonfinite/eco_windows.py of /work/main (drc's own window grid, see its docstring) then read the
base's and the ECO's final DEFs with the sign-off run's draw and every finished draw.

- 1.0 GHz (run 18's build): seeds 1 to 33, each ``SIGNOFF PARTIAL ...: 1 passed`` (drc 3 of 3
  items, 0 judged markers), 620 to 1,107 s each on the shared machine. 45 components added (19
  logic, 26 fill), 25 fillers removed, 103 nets whose wiring differs (signoff's goals count 102
  rerouted); 91 windows touched, 89 judged, 2 not judged: (14,9), a clock net
  (clknet_1_1_0_clk_regs) over the bank row at x 134 um, y 88 um, and (18,1), the new wire
  u_permute.eco_nonfinite_qn over decap cells at x 173 um, y 10 um. ``ECO_WINDOWS FAIL: 2 touched
  windows not judged``.
- 900 MHz (run 19's build): seeds 1 to 18, each ``1 passed``, 605 to 1,054 s each. 46 components
  added (19 logic, 27 fill), 26 fillers removed, 107 nets whose wiring differs (signoff: 106); 102
  windows touched, 100 judged, 2 not judged: (2,1), net4236 at x 19 um, y 10 um, and (18,1),
  u_permute.eco_nonfinite_qn as above. ``ECO_WINDOWS FAIL: 2 touched windows not judged``.

So R30 is not met on either grade: no judged marker in any draw, but two touched windows of each
grade were not judged. Window (18,1), which holds only decap and tap cells and the new wire, was
drawn by none of the 1.0 GHz grade's 34 draws or the 900 MHz grade's 19. The counts of draws per
window (eco_windows.py's placement over run 18's draws) show windows with few logic cells drawn
far less often than the rest: over the SRAM row, east of x = 182 um, along the bottom row and the
decap-only south-east corner. How signoff picks its windows was not read. The router's own check
(0 markers after the ECO route) and signoff's routing check (0 violations, 0 shorts) cover the
unjudged wires; the deck's rules there were not run.

The first eco_windows.py, which placed draws and touched points on flow/drc_windows.py's 10 um grid,
was replaced in this session: the 56 windows of run 18's base sign-off draw fell on 56 distinct
cells of drc's grid (9.590 x 9.797 um), found from the draws' clips (drc/windowN.gds) and markers,
and a second placement, by the area of cell outlines (layer 100/0) in each clip, gave the same
cell for all 112 windows of run 18's two sign-off draws (a script in /tmp, not kept).
