Run 12: the release run of release 1.1
======================================

Commit f7d4dc1 of main, checked out clean into a folder of its own, with build/ linked to an empty
folder under /var/cache and nothing on the command line: ``make release``, so every OpenROAD stage ran
with the 14 threads that flow/flow.mk fixes, and the sign-off step was ``signoff run --release``
with the own checks beside it (tests/signoff.sh). The commits after f7d4dc1 change the run records,
the documents, the layout picture and two measuring scripts in tests/own only, none of the flow's
inputs. The build folder is
left in place.

Result
------

``make release`` ended with status 0 after 68 min 4 s of wall clock (GNU time; peak resident 26.6 GB,
in detailed routing):

- ``SIGNOFF PASS mealhada_spmv: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, with
  ``record 21 of 21 items passed``: every recorded figure matched run 11's record in runs/signoff.csv,
  so the record was not rewritten and no second sign-off run was needed.
- The own checks on the same build: floorplan (23 s), scan_shift (32 s), four_state (19 s),
  slvt_share (1 s), views (221 s, READBACK PASS); ``signoff: 6 passed, 0 failed``.
- signoff/pending is empty.

The figures of the sign-off report equal those of run 11's sign-off run on run 10 B's build in every
one of its 104 figures but the RTL simulation's wall time (2.1 against 2.9 s). The final DEF is byte
for byte that of B, and the views' SPEF differs from B's in its date line only. The release build
therefore repeats B, which was built stage by stage from one placement in another folder: the
flow's reports of placement, the tree, global route and the ECO's first timing are equal files.

Stages
------

Wall time and peak memory from the GNU time file of each stage (logs/*.time in the build folder),
against release 1.0's release run (run 08):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 12 (s)
     - Run 12 peak (GB)
     - Run 08 (s)
   * - synthesis
     - 34
     - 0.3
     - 44
   * - floorplan, power grid
     - 9, 45
     - 0.6, 1.2
     - 11, 50
   * - placement
     - 294
     - 1.7
     - 242
   * - clock tree and its hold repair by class (func), then shift
     - 341, 313
     - 2.5, 1.8
     - 393, 66
   * - global route and its repair (func), then shift
     - 240, 255
     - 2.4, 2.9
     - 202, 108
   * - detailed route
     - 1,334
     - 26.6
     - 1,931
   * - ECO: func, shift, func, and the check in four mode-corners
     - 69, 66, 69
     - 2.0 each
     - 109, 98, 90
   * - final, GDS, views
     - 3, 7, about 230
     - 2.3 at most
     -
   * - sign-off with the own checks
     - 721 (the own checks beside it)
     - not measured
     - 1,398

From the first stage to the views took 56 min (21:01:16 to 21:57:20 UTC), and the sign-off step 12
min. The repair by class makes the tree and global-route sessions 1,149 s long against 769 s in run
08, so it costs about 6 minutes, not the 18 that run 10 measured while other builds shared the
machine. Detailed routing converged to 0 violations as in run 10 B.

The ECO found nothing to mend (``ECO func: setup 72.7 ps, hold 5.9 ps, at least the 5 ps hold
target, nothing to mend``, and the same in shift), and its last step timed eco.odb in each mode and
corner::

    ECO check func fast: setup 273.0 ps, hold 9.9 ps
    ECO check func slow: setup 72.7 ps, hold 26.2 ps
    ECO check shift fast: setup 744.8 ps, hold 9.9 ps
    ECO check shift slow: setup 436.3 ps, hold 26.2 ps

Measured on the release build
-----------------------------

``tests/own/measure_build.sh FLOW_DIR OUT 3`` with HOLD_BUFFERS_MAX=6190 ran the scripts of run 09
on the release build folder (17 steps, all with status 0, about 3 minutes): every
endpoint at SS, TT and FF in both modes on final.odb with the views' SPEF, one corner and mode a
session; counts by class; the shift between stages; skew at SS; hold buffers; the clock trees; the
floorplan check with the chain order on cts.odb and final.odb; the scan shift on cts.odb; and, in a
second pass of the script after its own_margins step was added (18 steps, all with status 0), the
endpoints under their own class's margin. Every output of the script that run 10 B's build was also
measured with equals B's (compared as files with the folder names removed), and these equal the
figures of runs/13_recovery_attempts.rst.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (runs 08, 09)
     - Run 10 B
     - Run 12 (release 1.1)
   * - hold buffers on final.odb (limit 6,190 passed)
     - 12,381
     - 4,604
     - 4,604: SI 1,226, x load 1,388, matrix input 1,035, lanes 268, decoder 393, SRAM 140, other 154
   * - placed cells, cell area, utilisation
     - 70,360, 9,468.3 um2, 52.6%
     - 62,600, 8,905.3 um2, 50.3%
     - 62,600, 8,905.3 um2, 50.3%
   * - power at TT (internal, switching, leakage), mW
     - 65.2249 (40.7213, 8.1443, 1.3593)
     - 64.7202 (40.3645, 7.9970, 1.3587)
     - 64.72019 (40.36454, 7.99695, 1.35870)
   * - clock, sequential, combinational, macro, mW
     - 7.6384, 9.5470, 7.4598, 40.5797
     - 7.6331, 9.5853, 6.9210, 40.5808
     - 7.63309, 9.58530, 6.92104, 40.58076
   * - skew between registers that talk, SS: largest, mean, 99%
     - 64.7, 3.6, 32.4 ps
     - 58.7, 3.6, 41.4 ps
     - 58.7, 3.6, 41.4 ps (u_xload.xw_data[158] into bank 4)
   * - signoff's clock skew, clock slew (TT), clk port skew (func SS)
     - 72.8, 41.3, 33.3 ps
     - 68.3, 55.0, 37.1 ps
     - 68.3, 55.0, 37.1 ps
   * - setup, func SS / TT / FF; shift SS
     - +48.5 / +229.7 / +290.5; +442.6 ps
     - +72.7 / +207.0 / +273.0; +436.3 ps
     - +72.7 / +207.0 / +273.0; +436.3 ps
   * - hold, both modes, SS / TT / FF
     - +9.8 / +14.4 / +11.5 ps
     - +26.2 / +20.5 / +9.9 ps
     - +26.2 / +20.5 / +9.9 ps
   * - hold endpoints under 15 / under 20 ps at FF, func: tree, global route after repair, SPEF
     - by stage and class in runs/12_hold_baseline.rst (repaired to 20 ps at every stage)
     - 24 / 6,054, 25 / 5,310, 111 / 6,212
     - 24 / 6,054, 25 / 5,310, 111 / 6,212
   * - wire, vias
     - 364,405 um, 676,863
     - 356,397 um, 638,808
     - 356,397 um, 638,808
   * - router, drc (judged rules), IR drop
     - 0, 0, 1.11%
     - 0, 0, 1.11%
     - 0, 0, 1.11% (7.8 mV, VSS; 0.97% VDD)
   * - SLVT share
     - 0.15%
     - 0.18%
     - 0.18% (110 of 62,600)

Power is signoff's (report.json of run 12), in mW as the report gives it: power_mw
64.72019049522358, internal 40.36453795050764, switching 7.996952580518314, leakage
1.3587002143768123; clock 7.633089009574601, sequential 9.585300648303985, combinational
6.921038184664711, macro 40.580762652680285.

Endpoints under their own class's repair margin (``endpoint_classes.py own``, new in this run's
commits and first run here; mode func): 29 of 20,367 after the tree's repair, on the tree's estimate
against the tree margins (si_across 13, d_lanes 6, d_gather 4, d_decoder 3, sram 3; the worst
si_across at 21.8 against 23 ps); 2 at global route before its repair (one scan_in at 31.6 against
32 ps, one si_across at 12.6 against 16 ps) and 0 after it, against the global-route margins. On the
SPEF, against the same global-route margins: 0 at SS, 2 at TT (scan_in, 29.0 ps) and 19 at FF
(d_lanes 14, scan_in 2, si_across 2, d_gather 1, the worst +9.9 ps), every one above 0. The count
takes the class of an endpoint's worst path, where the repair also gives a pin that an input port
reaches the port's margin, so the tree's 29 may include pins that the repair judged by another
margin; that was not looked into.

The clock trees (tests/own/clock_tree.tcl, SS, SPEF): clk reaches 9,875 flops, 10 SRAMs and 9 clock
gates through 1,158 buffers (135 BUFx12, 1,023 BUFx8) and 884 dummy loads; flops arrive at 235.1 to
303.4 ps (mean 266.3), and every SRAM clock pin arrives 3.7 to 32.5 ps before the flops within 20 um
of it. Hold endpoints by class and stage, the worst paths by class and the shifts between stages
are those tabled for B in runs/13_recovery_attempts.rst.

The scan chains after the re-stitch keep their lengths (1,411, 1,411, 1,411, 1,410, 1,411, 1,411,
1,410 on clk, 58 on pclk) and the scan shift passed through all eight on cts.odb and final.odb.

Seen to fail: measure_build.sh on a folder without final.odb (``MEASURE_BUILD FAIL: ... final.odb
is missing or empty``, status 1); its first form, run on run 10 B's build, left status 127 in four
steps, since env cannot call a shell function (its last lines were not kept); the committed form
runs the command itself.
``endpoint_classes.py own`` fails on a margins file without the si_across line (no margin for class
si_across), with a line of one margin, with a margin that is not a number, and on a missing file.

More drc draws
--------------

After the release run, `signoff run signoff/mealhada_spmv.toml --only drc --seed K -j 3 -D
flow=build/flow` in the release checkout, each with its own --out, three at a time, for K = 1 to 9:
each passed (``PASS drc 3 of 3 items``, 0 markers in the judged rules, 588 to 657 s), with 20,680
to 22,733 markers in the 14 to 16 rules that stock blocks break, which are not judged.
flow/drc_windows.py on the release run's sign-off folder and the nine draws estimates that they
reached 184 of the 280 windows (56, then 37, 28, 20, 10, 8, 7, 6, 8 and 4 new), the same count as
release 1.0's ten draws; the 96 others, mostly in the bank row along the north edge and along the
east and south edges, were judged by none::

    ##.###.#.....#...#..
    ##.###..........##..
    ######...........#..
    ######.#...#....##..
    ####.#######..#..#..
    ####.#############..
    ##############.###..
    ##################..
    ##################..
    .#################..
    ###################.
    ##.###########.####.
    #..###########.#....
    .........###........

The layout picture
------------------

``make layout_picture`` in the release checkout drew runs/layout.png from run 12's final DEF
(flow/layout_picture.py, 900 x 694). Release 1.0's picture, drawn by the same script from run 08's
final DEF, is kept as runs/layout_release_1.0.png.

What was not run
----------------

- drc judged an estimated 184 of the die's 280 windows in ten draws; the other 96 were not judged.
- The ECO's fallback and its DRT-1231 retry met no case that needs them (nothing to mend).
- No power run with its own --out: the split above is the release run's report.
