Run 08: the release run (release 1.0)
=====================================

Run 08 is `make release` in a clean checkout of 55123f6, the commit that fixed one thread count in
flow/flow.mk and added the stand-alone SDC views. The build folder was linked to an empty folder, no
thread count or other variable was given on the command line, and nothing from an earlier build was
left on the machine. It ran every stage to the GDS and the views, `signoff run --release` on the
result, and the project's own checks on the same build. It gave SIGNOFF PASS with --release, with
all 21 recorded figures of run 07 matched, and every own check passed. Release 1.0 is this build.

Stages
------

Every OpenROAD stage ran with 14 threads (THREADS in flow/flow.mk). Times and peak memory are from
the build's logs/*.time files (GNU time). The machine had 15 cores and 47 GB of memory, and the
stages took less time than run 07's with the same thread count.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time, peak memory
     - Setup WNS / TNS (ps)
     - Hold (ps)
     - Notes
   * - synthesis
     - 44 s, 0.26 GB
     -
     -
     - 53,232 cells
   * - floorplan, power grid
     - 11 s and 50 s
     -
     -
     - die 191.808 x 137.160 um
   * - placement
     - 242 s, 1.7 GB
     - +74.7 / 0
     - +13.5
     - ideal clocks, as run 07
   * - clock tree, functional repair
     - 393 s, 2.5 GB
     - +21.0 / 0
     - +0.5
     - 11,808 hold buffers, as run 07
   * - clock tree, shift session
     - 66 s, 1.7 GB
     - +439.2 / 0 (shift)
     - +17.0
     - 233 hold buffers
   * - global route, functional repair
     - 202 s, 2.3 GB
     - +6.4 / 0
     - +19.3
     - no overflow; 337 hold buffers
   * - global route, shift session
     - 108 s, 2.9 GB
     - +410.3 / 0 (shift)
     - +20.0
     - 3 hold buffers
   * - detailed route
     - 1,931 s, 27.0 GB
     -
     -
     - 0 violations after iteration 6
   * - ECO (func, shift, func)
     - 109 s, 98 s and 90 s, 2.1 GB
     - +48.5 / 0 (func), +442.6 (shift)
     - +7.2 (flow's extraction)
     - nothing to mend in either mode; eco.odb is route.odb
   * - final, GDS
     - 7 s and 13 s
     -
     -
     -
   * - views
     - 364 s in all, 2.4 GB at most (the SPEF)
     -
     -
     - GDS, LEF, two netlists, SPEF, three Liberty corners, three SDC

The router's count per iteration was the same as run 07's (19,217, 2,918, 2,235, 82, 5, 5, 0), in
32 minutes. The whole make took 85 minutes: the flow from 10:48 to 11:50 UTC, then the sign-off run
(1,398 s) with the own checks beside it. The layout picture that flow/layout_picture.py draws from
this build's final DEF is byte for byte the committed runs/layout.png of run 07 (same MD5; kept as runs/layout_release_1.0.png since release 1.1).

Sign-off
--------

`make release` ran `signoff run --release` with 10 jobs, beside the own checks::

    PASS  slack        36 of 36 items passed, 223 s
    PASS  routing      6 of 6 items passed, 773 s
    PASS  drc          3 of 3 items passed, 822 s
    PASS  faults       4 of 4 items passed, 241 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mealhada_spmv: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: floorplan passed (42 s)
    signoff: scan_shift passed (77 s)
    signoff: four_state passed (24 s)
    signoff: slvt_share passed (1 s)
    signoff: views passed (357 s)
    signoff: signoff passed (1398 s)
    signoff: 6 passed, 0 failed

The record check compared the 21 figures of runs/signoff.csv (run 07) and each matched, so the
record was not written again and runs/signoff.csv is unchanged. signoff/pending is empty.

.. list-table::
   :header-rows: 1

   * - Figure (report.json of run 08)
     - Run 08
   * - setup, func, SS / TT / FF (ps)
     - +48.5 / +229.7 / +290.5
   * - setup, shift, SS / TT / FF (ps)
     - +442.6 / +640.4 / +748.5
   * - hold, SS / TT / FF, both modes (ps)
     - +9.8 / +14.4 / +11.5
   * - placed cells, cell area, utilization
     - 70,360, 9,468.3 um2, 52.6%
   * - wire, vias
     - 364,405 um, 676,863
   * - router markers, drc markers in judged rules
     - 0, 0 on 56 of 280 windows (23,160 in the 15 rules that stock blocks break)
   * - power on the workload at TT (estimate)
     - 65.2 mW (40.6 in the SRAMs, 7.6 clock, 1.4 leakage)
   * - static IR drop (estimate)
     - 1.11% (7.8 mV)
   * - clk mean arrival at SS, clock skew, clock slew at TT
     - 264.1 ps, 72.8 ps, 41.3 ps (limit 60)
   * - clk port skew at SS, func and shift
     - 33.3 ps (limit 55.6) and 38.3 ps (limit 500)
   * - coverage, mutants
     - 99.7% of lines, 99.3% of branches; 28 of 30 and 19 of 20
   * - die area (goal 26,300 to 26,320 um2)
     - 26,308.4 um2

Every figure equals run 07's, whose placement had 12 threads: with 14 for every stage the flow gave
the same figures and the same layout picture. The databases themselves were not compared, since run
07's build folder was not on this machine. The worst paths are those of run 07 (runs/10_closure_run.rst):
setup at SS from u_gather.iss_same_bank[0][1] to the decoder's header-store clock-gate enable, and
hold from scan_in[5] to g_lane[4].u_lane.add2_row[6] (SI) at SS and TT, and from
u_gather.iss_value[82] to u_gather.rd_value[82] at FF.

Own checks
----------

Each own check passed on this build: the floorplan and scan targets on final.odb, the scan shift
through the eight chains (9,933 flops), the four-state run on the final netlist, the SLVT share (107
of 70,360 cells) and the read-back of every view (READBACK PASS). The read-back loaded func.sdc,
shift.sdc and mealhada_spmv_model.sdc into sessions that never source the signoff command's helper.
Its per-interface slacks and the Liberty model's errors are in the integration notes
(doc/integration.rst). The model's errors equal those measured on run 07's views, and so do the
whole-design slacks of the SDC views (func +48.5 / +9.8 ps at SS and +292.1 / +11.5 ps at FF, shift
+442.6 ps of setup at SS and +748.5 / +11.5 ps at FF). The faults check planted the four faults of the own checks, and each was caught.

Other drc draws
---------------

After the release run, nine more draws of drc windows ran on the same build, each as
`signoff run signoff/mealhada_spmv.toml --only drc --seed K -j 3 -D flow=build/flow` with its own
--out, for K = 1 to 9 (seed 1 with -j 6). Each passed with 0 markers in the judged rules on its 56
windows, in 544 to 1,086 s, with 20,668 to 23,104 markers in the 15 or 16 rules that stock blocks
break, which are not judged. flow/drc_windows.py places each window on the 10 um cell of the die
that holds the centre of its markers, and counts the cells that the draws reached::

    draw (seed)     0    1    2    3    4    5    6    7    8    9
    new cells      56   38   27   19   10    8    7    6    8    5
    union: 184 of 280 cells

    ##.###.#.....#...#..     north edge (bank row)
    ######..........##..
    ######...........#..
    ######.#...#....##..
    ###..#######..#..#..
    ####.#############..
    ##############.###..
    ##################..
    ##################..
    .#################..
    ###################.
    ##.###########.####.
    #..###########.#....
    .........###........     south edge

The later draws add few new windows, so signoff's draws do not reach the whole die: about 96
windows, most of them in the bank row along the north edge and along the east and south edges,
were judged by none of the ten draws. The placement of a window by its markers is an estimate.

Not checked
-----------

- drc judged an estimated 184 of the die's 280 windows in ten draws (seed 0, the release run's, and
  seeds 1 to 9); the other windows were not judged.
- Paths through the SRAMs, power and IR drop rest on the SRAM's typical-only view and are estimates.
- The ECO stage found nothing to mend, so its routing round did not run in this build either.
- The Liberty views are planning views: their errors against the netlist with the SPEF are measured
  and shown (all optimistic), not judged.
- No other thread count and no other machine kind was tried; a build with another count is another
  layout.
