Run 10: hold and clock-tree recovery, attempts A and B
=======================================================

Run 09 showed where release 1.0's 12,381 hold buffers went. Almost every SI pin had one, because a
flop-to-SI path on one leaf has about 20 ps of hold slack at FF before repair, and the flow repaired
every endpoint to a blanket 20 ps at the clock tree and again at global route. Half of the chains'
joints also crossed between leaves, where the skew between leaves takes that slack away. The input
column's flops are clocked 11 to 25 ps after the flops' mean, against which the input ports'
budgets are set, so the data inputs took 2,396 buffers. The SRAMs were clocked 16 to 52 ps after the
flops around them, which cost 459 buffers on their inputs and made the largest skew (64.7 ps, an
SRAM read into the gather).

The changes
-----------

- The chains are re-stitched in flow/cts.tcl after the tree is built and before any timing repair
  (restitch_scan_chains in flow/scan.tcl). The leaves are taken in a serpentine over the core by
  their centre and the flops of a leaf from the one nearest the last flop before. The synchronizer
  stages stay together and in order, each chain keeps its clock (chain 7 on pclk alone), its ports
  and its length, and scan_chains.txt is written again in the same session. On release 1.0's tree
  this puts 8,904 of the 9,925 joints on one leaf, against 4,786, and shortens the chains' total
  length from 19.7 to 18.7 mm.
- Hold is repaired by endpoint class (flow/hold_margins.tcl, read only by the repair sessions, after
  the mode's SDC). Each class's global-route margin is the worst loss of its endpoints near the margin
  from the global-route estimate to the routed extraction in run 09, plus 2 ps. Its tree margin adds
  the loss from the tree to global route that 99% of them stayed within. The repair runs once for
  each distinct margin, lowest first, with the classes already done left out by hold false paths to
  their pins, which are lifted at the end.

  .. list-table::
     :header-rows: 1

     * - Class
       - Tree (ps)
       - Global route (ps)
     * - SI, same leaf
       - 7
       - 6
     * - SI, across leaves
       - 23
       - 16
     * - D, lanes
       - 20
       - 18
     * - D, decoder
       - 20
       - 7
     * - D, gather
       - 16
       - 13
     * - D, x load
       - 18
       - 10
     * - D, matrix input
       - 6
       - 5
     * - D, permutation; D, APB, CDC and control; clock-gate enables; output ports
       - 5
       - 5
     * - SRAM inputs
       - 24
       - 10
     * - data input ports
       - 19
       - 7
     * - scan_in
       - 36
       - 32

- Attempt B only: each SRAM's clock buffer hangs on the net a level above the leaf buffer that fed it
  in release 1.0.

The first try of the class repair named the registers as startpoints of the false paths as well
(from every register and SRAM to the class's pins). The timer's memory grew with every pass, and the
clock-tree session was killed at 35.5 GB in its seventh pass. The false paths now name the endpoint
pins alone, and a pin that an input port reaches takes the port's margin when it is the higher.

Judged at global route
----------------------

Both attempts ran from the same placement, made by this flow (its scan.tcl only gains the re-stitch
procedures), with 14 threads and build folders of their own. B's flow files are those of 888a42f but
for comments in flow/cts.tcl and two fixes in the ECO's fallback, which did not run in B. Figures at global route are after its repair
and its shift session; skew is by run 09's definition on the global-route estimate at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 08)
     - A
     - B
   * - hold buffers after the tree (func session)
     - 11,808
     - 5,163
     - 4,564
   * - hold buffers after global route
     - 12,381 at the end
     - 5,248
     - 4,604
   * - of them on input-port chains
     - 2,396
     - 2,327
     - 2,391
   * - of them on SRAM inputs (alone)
     - 459
     - 798
     - 140
   * - endpoints repaired at global route (func)
     - 276
     - 8 (10 buffers)
     - 1
   * - setup after global route (two corners)
     - +6.4 ps
     - +14.1 ps
     - +10.1 ps
   * - hold after global route (two corners)
     - +19.3 ps
     - +9.5 ps
     - +10.2 ps
   * - overflow, wire
     - 0, 476,917 um
     - 0, 465,333 um
     - 0, 463,858 um
   * - skew between registers that talk, SS: largest, mean, 99%
     - 64.8, 4.0, 36.3 ps
     - 60.8, 3.4, 32.8 ps
     - 58.6, 3.9, 41.6 ps
   * - tree and global route sessions
     - 393 + 66 + 202 + 108 s
     - 581 + 563 + 300 + 399 s
     - 549 + 631 + 314 + 378 s

Global route found almost nothing to repair, so the tree margins are wider than the stages' shift
needed. B's SRAMs are now early against some of the gather's flops (the largest pair is
u_gather.iss_word[58] into bank 1, -58.6 ps, launched by the leaf that arrives last), but its SRAM
inputs need 658 fewer buffers. The repair by class costs time: each pass re-times the design, and
a pass that finds nothing still takes most of a minute, so the four repair sessions take 31 minutes
against 13. B was routed.

A feed chosen per SRAM, whichever of the two is nearer the mean of the flops within 20 um on the
tree's estimate, was tried as attempt C: every SRAM chose the level above, so C was B, and it was
stopped at the clock tree.

Attempt B routed
----------------

B's global-route database was routed, finalized and written out with make in its build folder
(route, eco, final, gds, views), then judged by `signoff run` with its own --out (-j 8) and by the
scripts of run 09 on the final database and the views' SPEF.

Detailed routing converged as release 1.0's did (18,519 markers after iteration 0 against 19,217,
then 2,447, and 0), in 2,168 s at 26.6 GB. The ECO stage found nothing to mend in either mode (its
two-corner sessions read +5.9 ps of hold, an input port at FF, against its 5 ps target) and copied
the database. Its new last step timed eco.odb in each mode and corner, one session each::

    ECO check func fast: setup 273.0 ps, hold 9.9 ps
    ECO check func slow: setup 72.7 ps, hold 26.2 ps
    ECO check shift fast: setup 744.8 ps, hold 9.9 ps
    ECO check shift slow: setup 436.3 ps, hold 26.2 ps

The sign-off run passed 29 checks and failed record alone, because three figures moved beyond the
tolerance of release 1.0's record::

    fail cell_area_um2: 8905.3, recorded as 9468.2 (within 189)
    fail setup_slack_ns: 0.072727, recorded as 0.048543 (within 0.0222)
    fail wire_length_um: 3.564e+05, recorded as 3.644e+05 (within 7.29e+03)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (runs 08, 09)
     - B
   * - hold buffers (final database)
     - 12,381
     - 4,604 (SI 1,226, x load 1,388, matrix input 1,035, lanes 268, decoder 393, SRAM 140, other 154)
   * - placed cells, cell area
     - 70,360, 9,468.3 um2
     - 62,600, 8,905.3 um2 (50.3%)
   * - power at TT (internal, switching, leakage)
     - 65.2249 (40.7213, 8.1443, 1.3593) mW
     - 64.7202 (40.3645, 7.9970, 1.3587) mW
   * - clock, sequential, combinational, macro
     - 7.6384, 9.5470, 7.4598, 40.5797 mW
     - 7.6331, 9.5853, 6.9210, 40.5808 mW
   * - skew between registers that talk, SS: largest, mean, 99%
     - 64.7, 3.6, 32.4 ps
     - 58.7, 3.6, 41.4 ps
   * - signoff's clock skew, clock slew, port skew (func SS)
     - 72.8, 41.3, 33.3 ps
     - 68.3, 55.0, 37.1 ps
   * - setup, func: SS, TT, FF; shift SS
     - +48.5, +229.7, +290.5; +442.6 ps
     - +72.7, +207.0, +273.0; +436.3 ps
   * - hold, both modes: SS, TT, FF
     - +9.8, +14.4, +11.5 ps
     - +26.2, +20.5, +9.9 ps
   * - wire, vias
     - 364,405 um, 676,863
     - 356,397 um, 638,808
   * - router, drc (judged rules), IR drop
     - 0, 0, 1.11%
     - 0, 0, 1.11%

Hold endpoints of B under 15 ps at FF on the SPEF: 81 SI pins on one leaf (worst 13.0 ps), 14 input
ports, 9 gather and 6 lane D pins, 1 SI pin across leaves; the worst is u_gather.iss_value[82] into
rd_value[82] (+9.9 ps), launched 16.5 ps before its capture. At SS the worst is a lane D pin at
+26.2 ps, and scan_in, the binding path of release 1.0 at SS, no longer binds.

B's hold endpoints by stage, mode func, from the flow's own endpoint files (two corners in one
session) and, for the routed build, the SPEF at FF. Each cell gives the endpoints under 15 ps, then
under 20 ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Tree, after repair
     - Global route, before repair
     - Global route, after
     - Routed, FF
   * - SI, same leaf (8,904)
     - 24, 5,963
     - 6, 5,133
     - 6, 5,132
     - 81, 5,999
   * - SI, across leaves (1,021)
     - 0, 0
     - 1, 2
     - 0, 1
     - 1, 11
   * - D, gather and lanes
     - 0, 87
     - 1, 76
     - 1, 76
     - 15, 146
   * - SRAM inputs
     - 0, 0
     - 2, 17
     - 2, 17
     - 0, 0
   * - input ports
     - 0, 0
     - 16, 72
     - 16, 72
     - 14, 41
   * - all
     - 24, 6,054
     - 26, 5,312
     - 25, 5,310
     - 111, 6,212

Most SI pins on one leaf sit between 13 and 20 ps with no buffer, above their 6 and 7 ps margins,
and lose under 4 ps from global route to the routed extraction, as run 09 measured.

The largest skew pairs are now writes from the x load into the SRAMs (u_xload.xw_data[158] into
bank 4, -58.7 ps): the SRAM clock moved a level up, about 35 ps earlier, while the x load flops
stay about 25 ps late against the mean. SRAM reads (-64.7 ps in release 1.0) fall to +3.8 to +36.6
ps. The SI pairs' mean magnitude fell from 1.5 to 0.4 ps.

tests/own/clock_tree.tcl on B's final database with the SPEF at SS: the flops arrive at 235.1 to
303.4 ps (mean 266.3, 68.3 ps apart, against 229.5 to 302.3 in release 1.0), and every SRAM clock pin
now arrives before the flops within 20 um of it, by 3.7 to 32.5 ps (banks 0 to 4 earliest), where
release 1.0's arrived 15.8 to 51.7 ps after them.

Own checks on B's build, run by hand on the same build folder: the floorplan check passed on cts.odb
and on final.odb, with the traced order of every chain equal to the rewritten scan_chains.txt; the
scan shift passed through all eight chains on cts.odb (94 s) and final.odb (57 s); the four-state
run passed on the final netlist; SLVT is 0.18% (110 of 62,600 cells); every view read back
(READBACK PASS).

The routing ECO on B
--------------------

B's routed build leaves nothing to mend at the ECO's 5 ps target, so the stage was tried on a copy of
B's route.odb with its target raised to 9 ps (ECO_HOLD_TARGET=9, repair margin 14 ps), which leaves a
residual in both modes: +5.9 ps of hold in the two-corner sessions of func and of shift. `make eco`
ran its three sessions with the stage as committed in 888a42f (14 threads):

- func: hold repair found 45 endpoints under 14 ps and inserted 20 buffers (28 cells in all, none
  resized); no endpoint stayed under the target, so the fallback inserted nothing; 56 nets lost their
  wires and were routed again, with 131, 105, 105 and 0 markers in iterations 0 to 3. Hold went from
  +5.9 to +10.8 ps and setup from +72.7 to +72.3 ps. The session took 1,539 s at 28.8 GB, of which
  detailed routing took about 20 minutes: iterations 0 and 1 sweep the whole die.
- shift: +10.8 ps, nothing to mend, 94 s.
- func again: nothing to mend, 105 s.
- the new last step timed the result in each mode and corner: func +274.5 / +72.3 ps setup at FF /
  SS, hold +10.8 / +29.9 ps; shift +744.8 / +436.3 ps, hold +10.8 / +29.9 ps. All 1,833 s.

Since the functional repair also mended shift mode, a shift session was run by itself on route.odb
(ECO_MODE=shift, the same target) to take the shift session through routing. It found the same 45
endpoints, inserted the same 20 buffers (28 cells), counted 27 pins other than scan pins that the new
cells drive (so make's functional session after it would re-time them), routed the same 56 nets
again with 131, 105, 105 and 0 markers, and took hold from +5.9 to +10.8 ps with setup unchanged
(+436.3 ps), in 1,306 s at 28.4 GB.

Not exercised: the fallback for endpoints that hold repair leaves (RSZ-0064 did not occur, so it
found no endpoint under the target) and the retry after DRT-1231 (no route stopped). The fallback's
commands were run once in a scratch session on release 1.0's cts.odb with a 21 ps target (784
endpoints, 784 buffers, worst hold +16.98 to +21.00 ps), which found two faults in it that are fixed
in 888a42f: a buffer given as a list of cells of both corners, and endpoint names escaped
for a pin's own bus index.

Run 11: the record
------------------

After the ECO trial, `signoff run --record -j 10` on B's build (own --out, 992 s) gave SIGNOFF PASS:
29 passed; frozen, antenna, rebuilt, levels and record not applicable. It wrote 19 figures to
runs/signoff.csv, which now holds B's figures (cell area 8,905.3 um2, power 64.7202 mW, setup
+72.7 ps, hold +9.9 ps, wire 356,397 um) in place of release 1.0's. The own checks listed above ran on
the same build folder. The release run, `make release` from a clean checkout, was not run.

What was not run
----------------

- Attempt A was judged at global route only; the scan shift and floorplan checks ran on B alone.
- B was built stage by stage in its own build folder from one placement, not by `make signoff` from
  an empty folder; the release run will be that build.
- The ECO's fallback and its DRT-1231 retry did not meet a case that needs them.
- The x load and matrix input are still clocked late against the mean (about 25 and 11 ps at SS), so
  their data inputs keep 2,338 hold buffers. Lifting their leaves a level up in the tree, tried on
  release 1.0's tree in a scratch session, made the flops later on average (319.0 to 321.1 ps, the
  latest 376.6 ps), because the lifted leaves loaded the nets above them, and was dropped.
