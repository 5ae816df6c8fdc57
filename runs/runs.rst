Runs
====

One row for each flow run that decided something. Slacks are at the slow corner (SS, 0.63 V, 100 C)
with 5% derates and 35 ps setup uncertainty; before the clock tree they use ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 01
     - working tree of about 17:05 (flow of ad4b0ab)
     - placement
     - -270.2
     - -12,519
     - +13.3
     - not routed
     - not run
     - 11,778
     - 01_place_ripple_adders.rst
   * - 02
     - 1b2a64f
     - placement
     - +27.9
     - 0
     - +11.9
     - not routed
     - not run
     - 11,606
     - 02_place_abc_script.rst
   * - 03
     - 2ca93a1
     - placement
     - +30.9
     - 0
     - +13.3
     - not routed
     - not run
     - 11,604
     - 03_place_scan_out.rst
   * - 04
     - c41d1fb
     - clock tree
     - +16.0
     - 0
     - +7.1
     - 0 (global route)
     - not run
     - 11,797 at placement
     - 04_place_regions.rst
   * - 05
     - 3fea47f (RTL freeze), flow of c41d1fb to 1c15408
     - GDS and a whole sign-off run (no ECO)
     - +70.9 (sign-off, routed)
     - 0
     - -18.9 (sign-off, SS)
     - 0
     - router 1 marker, drc 0 (56 windows)
     - 12,484 at global route
     - 06_full_flow.rst
   * - 06
     - 56fbaa5 (result buffers 0.96 um apart), flow as run 05
     - GDS, views and the recorded sign-off run
     - +58.2 (sign-off, routed)
     - 0
     - +0.1 (sign-off, FF)
     - 0
     - router 0, drc 0 (56 windows)
     - 12,384 (8,873 cells, 3,511 macros)
     - 08_routed_signoff.rst
   * - 06e
     - 9e8f917 (ECO stage, repair margin 5 ps) on run 06's routed database
     - routing ECO, functional mode; shift stopped on RSZ-0074 with the SDC of e9e3e3c
     - +59.1 (flow, extracted, SS and FF)
     - 0
     - +4.7 (flow, func)
     - incremental, 10 nets
     - router 0
     - 12,494 (design area)
     - 09_routing_eco.rst
   * - 07
     - 40bb4f6 (make signoff, sign-off step at e28f7da)
     - GDS, views, SIGNOFF PASS with --record, own checks pass
     - +48.5 (sign-off, routed)
     - 0
     - +9.8 (sign-off, SS; +11.5 at FF)
     - 0
     - router 0, drc 0 (56 windows)
     - 12,979 (9,468 cells, 3,511 macros)
     - 10_closure_run.rst
   * - 08
     - 55123f6 (make release from an empty build folder, 14 threads from flow/flow.mk)
     - GDS, views, SIGNOFF PASS with --release (record matched), own checks pass; release 1.0
     - +48.5 (sign-off, routed)
     - 0
     - +9.8 (sign-off, SS; +11.5 at FF)
     - 0
     - router 0, drc 0 (56 windows)
     - 12,979 (9,468 cells, 3,511 macros)
     - 11_release_run.rst
   * - 09
     - run 08's build, measured (no stage run)
     - hold buffers, hold endpoints by class and stage, skew between registers that talk, power, clock tree
     - +48.5 (run 08)
     - 0
     - +9.8 (SPEF, SS; +11.5 at FF)
     - 0
     - as run 08
     - 9,468 cells, 12,381 of them hold buffers
     - 12_hold_baseline.rst
   * - 10
     - 888a42f's flow (attempt B; attempt A without the SRAM feed), stage by stage from one placement
     - B: GDS, views, signoff run (29 passed, record failed against release 1.0's record), own checks
     - +72.7 (sign-off, routed)
     - 0
     - +9.9 (sign-off, FF; +26.2 at SS)
     - 0
     - router 0, drc 0 (56 windows)
     - 8,905 cells (4,604 hold buffers)
     - 13_recovery_attempts.rst
   * - 11
     - run 10 B's build (flow files of 888a42f but comments and the ECO fallback's fixes)
     - signoff run --record: SIGNOFF PASS, runs/signoff.csv written
     - +72.7 (sign-off)
     - 0
     - +9.9 (sign-off, FF)
     - 0
     - router 0, drc 0 (56 windows)
     - 8,905 cells (4,604 hold buffers)
     - 13_recovery_attempts.rst
   * - 12
     - f7d4dc1 (make release from an empty build folder, 14 threads from flow/flow.mk)
     - GDS, views, SIGNOFF PASS with --release (record matched run 11's), own checks pass; release 1.1
     - +72.7 (sign-off, routed)
     - 0
     - +9.9 (sign-off, FF; +26.2 at SS)
     - 0
     - router 0, drc 0 (56 windows)
     - 8,905 cells (4,604 hold buffers), 3,511 macros
     - 14_release_run.rst
   * - 13
     - working tree of about 23:35 on 2026-12-21 (the grade configuration on bfd6cbc), GRADE=1000
     - GDS and views; sign-off with --record: 28 passed, faults failed on a fault entry that named
       goals (mended), own checks pass; runs/signoff.csv rows of mealhada_spmv-1000 written
     - +2.1 (sign-off, routed, 1.000 ns)
     - 0
     - +9.5 (sign-off, FF; +21.5 at SS)
     - 0
     - router 0, drc 0 (56 windows)
     - 8,938 cells (4,753 hold buffers)
     - 15_speed_grade_1000.rst
   * - 14
     - 5b3a9b9 (make release GRADE=1000 from an empty build folder, 14 threads from flow/flow.mk)
     - GDS, views, SIGNOFF PASS mealhada_spmv-1000 with --release (record 21 of 21 against run 13's
       rows), own checks pass; release 1.2, 1.0 GHz grade; final DEF byte for byte run 13's
     - +2.1 (sign-off, routed, 1.000 ns)
     - 0
     - +9.5 (sign-off, FF; +21.5 at SS)
     - 0
     - router 0, drc 0 (56 windows)
     - 8,938 cells (4,753 hold buffers)
     - 16_release_1.2.rst
   * - 15
     - 5b3a9b9 (make release from an empty build folder, 14 threads from flow/flow.mk)
     - GDS, views, SIGNOFF PASS mealhada_spmv with --release (record against run 11's rows), own
       checks pass; release 1.2, 900 MHz grade; final DEF byte for byte run 12's
     - +72.7 (sign-off, routed)
     - 0
     - +9.9 (sign-off, FF; +26.2 at SS)
     - 0
     - router 0, drc 0 (56 windows)
     - 8,905 cells (4,604 hold buffers)
     - 16_release_1.2.rst
   * - 16
     - 49267d7 to 9fe905e's files, on the release 1.2 builds of runs 14 and 15 (ECO nonfinite, make
       eco_views and eco_signoff for each grade, 14 threads)
     - SIGNOFF PASS mealhada_spmv-nonfinite and mealhada_spmv-1000-nonfinite with --record (rows in
       runs/signoff.csv), own checks pass; 19 cells added, 106 and 102 nets rerouted; drc draws left
       window (17,1) unjudged at 900 MHz, and the builds were lost with the machine
     - +78.2 at 900 MHz, +3.8 at 1.0 GHz (sign-off)
     - 0
     - +10.2 and +9.5 (sign-off, worst corner)
     - 0
     - router 0, drc 0 (56 windows and 20 more draws at 900 MHz)
     - 19 cells more than the base; hold buffers as the base (4,604 and 4,753)
     - 17_eco_nonfinite.rst
   * - 17
     - 9fe905e (make release GRADE=1000 from an empty build folder, 14 threads)
     - views of the 1.0 GHz base; stopped in its base sign-off when the session ended, no verdict;
       final DEF as run 18's
     - not signed off
     - 
     - 
     - 0
     - not judged
     - 8,938 cells
     - 18_release_1.3.rst
   * - 18
     - 9fe905e (make release GRADE=1000 from an empty build folder, 14 threads from flow/flow.mk)
     - base: SIGNOFF PASS mealhada_spmv-1000 with --release (record 21 of 21), final DEF byte for byte
       release 1.2's; ECO: SIGNOFF PASS mealhada_spmv-1000-nonfinite with --release (record 21 of 21
       against run 16's row), 19 cells added, 102 nets rerouted; own checks pass on both; release
       1.3, 1.0 GHz grade
     - +3.8 (sign-off, ECO; base +2.1)
     - 0
     - +9.5 (sign-off, FF)
     - 0
     - router 0, drc 0 (56 windows, and 33 more draws on the ECO)
     - 8,941 cells (base 8,938)
     - 18_release_1.3.rst
   * - 19
     - 9fe905e (make release from an empty build folder, 14 threads from flow/flow.mk)
     - base: SIGNOFF PASS mealhada_spmv with --release (record 21 of 21), final DEF as release 1.1's
       and 1.2's (picture byte for byte); ECO: SIGNOFF PASS mealhada_spmv-nonfinite with --release
       (record 21 of 21 against run 16's row), 19 cells added, 106 nets rerouted; own checks pass on
       both; release 1.3, 900 MHz grade
     - +78.2 (sign-off, ECO; base +72.7)
     - 0
     - +10.2 (sign-off, FF)
     - 0
     - router 0, drc 0 (56 windows, and 18 more draws on the ECO)
     - 8,908 cells (base 8,905)
     - 18_release_1.3.rst
   * - 20
     - f8e24c0 (make views GRADE=1000 from an empty build folder, 14 threads), ECO nonfinite at
       bfae29d
     - base: SIGNOFF PASS mealhada_spmv-1000 with --record, own checks 7 of 7, scan_en hold to pclk
       endpoints timed; ECO: SIGNOFF PASS mealhada_spmv-1000-nonfinite with --record, 19 cells added, 120 nets rerouted, setup +21.8 ps; 1.0 GHz grade
     - +7.2 (sign-off, base)
     - 0
     - +10.6 (sign-off, FF)
     - 0
     - router 0, drc 0 (56 windows)
     - 8,945 (base)
     - 19_scan_en_hold.rst
   * - 21
     - f8e24c0 (make global_route then make views from an empty build folder, 14 threads), ECO stage
       again at 07e3bba, ECO nonfinite at 4e362a6
     - base: sign-off FAIL on slew (4 pins on one net), then, after the ECO stage's slew mend,
       SIGNOFF PASS mealhada_spmv with --record, own checks 7 of 7; ECO: SIGNOFF PASS mealhada_spmv-nonfinite with --record, 19 cells added, 110 nets rerouted, setup +71.8 ps; 900 MHz
       grade
     - +62.7 (sign-off, base)
     - 0
     - +10.1 (sign-off, FF)
     - 0
     - router 0, drc 0 (56 windows)
     - 8,890 (base)
     - 19_scan_en_hold.rst
