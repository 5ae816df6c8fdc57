Run 07: the closure run
=======================

Run 07 is the first `make signoff` of the frozen RTL (3fea47f) in a clean checkout, with the closure
changes to the flow that run 06 asked for: hold repaired with a stated margin in both modes at the
clock tree and at global route, scan_en timed in shift mode, and a routing ECO in the chain to the
final database. It needed three starts. The first two were stopped for faults that they would have
carried to sign-off, and the third kept the first two stages' databases.

Starts
------

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - Stopped at
     - Why
   * - 1
     - df0d480
     - clock tree, shift session
     - The shift SDC made scan_en's paths into the other clock's flops false. CI's early sign-off
       on the same SDC failed constrained (crossings/shift: no bound on 9,884 SE pins) and
       exceptions (two false paths matched no path). The threshold-swap ECO in the chain also
       saved an extracted database, which has no router patches.
   * - 2
     - e9e3e3c
     - global route
     - A max delay of 5,111 ps on both scan_en references replaced the 10 ns shift check of the clk
       flops. On run 06's database the scan_en tree (26 buffers in series, about 2.5 ns at SS)
       missed it by 1.66 ns, which no stage repairs (run 06e).
   * - 3a
     - 9e8f917
     - global route, hold repair
     - With hold repaired to 15 ps at the tree, global route found 5,344 endpoints under its 20 ps
       margin, and the repair on global-route parasitics had not finished its first pass after 35
       minutes.
   * - 3b
     - 40bb4f6, then e28f7da for the sign-off step
     - the end
     - Tree repair at 20 ps in both modes. The build folder kept synthesis, floorplan, power grid and
       placement from start 3a, whose inputs are unchanged (the flow redoes a stage when the content
       of an input changes). The checkout was fast-forwarded to e28f7da, which changes only
       tests/signoff.sh, before make reached the sign-off step.

Stages
------

The stages ran with 14 threads (12 in start 3a, which gave the placement). Placement is identical to
run 06's, as its inputs are.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time, peak memory
     - Setup WNS / TNS (ps)
     - Hold (ps)
     - Notes
   * - synthesis
     - 76 s, 0.25 GB
     -
     -
     - 53,232 cells, as run 06
   * - floorplan, power grid
     - 19 s and 109 s
     -
     -
     - die 191.808 x 137.160 um
   * - placement
     - 682 s, 1.7 GB
     - +74.7 / 0
     - +13.5
     - ideal clocks, as run 06
   * - clock tree, functional repair
     - 638 s, 2.5 GB
     - +21.0 / 0
     - +0.5
     - 9,209 hold endpoints under 20 ps, 11,808 hold buffers (+7.1% area)
   * - clock tree, shift session
     - 126 s, 1.7 GB
     - +439.2 / 0 (shift)
     - +17.0
     - 233 hold buffers, the first on scan_en to SE pins
   * - global route, functional repair
     - 395 s, 2.3 GB
     - +6.4 / 0
     - +19.3
     - no overflow, M2 29.1%, M3 32.1%, M7 0.9%; 276 endpoints under 20 ps, 337 hold buffers
   * - global route, shift session
     - 256 s, 2.9 GB
     - +410.3 / 0 (shift)
     - +20.0
     - 3 hold buffers
   * - detailed route
     - 3,536 s, 27.3 GB
     -
     -
     - 0 violations after iteration 6
   * - flow's extraction of the route (ECO stage)
     -
     - +48.5 / 0 (func), +442.6 (shift)
     - +7.2 (both modes)
     - SS and FF in one session; nothing to mend in either mode, so eco.odb is route.odb

The router's count fell as in run 06::

    iteration    0       1      2      3    4    5    6
    violations   19,217  2,918  2,235  82   5    5    0
    minutes      59 in all, at 14 threads

Hold margin
-----------

Run 06 repaired hold to 10 ps at the tree and at global route, and in functional mode only at
global route. Its worst hold path (scan_in[4] to a matrix-input flop, shift mode) read +6.8 ps at
global route and -4.5 ps in the flow's extraction of the route, a loss of 11.3 ps, and +0.1 ps at FF
in sign-off. We therefore repair to 20 ps in both modes at the tree and at global route, which leaves
about 9 ps after the same loss. The tree stage takes the same 20 ps, since repair on placement
parasitics is fast and global route is then left with what the routing estimate itself moves (276
endpoints here, against 5,344 in start 3a). The cost is 12,378 hold buffers in all, against about
4,200 in run 06, and 595 um2 more cell area.

Sign-off
--------

`make signoff` ran `signoff run --record` with 10 jobs and, beside it, the own checks on the same
build::

    PASS  slack        36 of 36 items passed, 302 s
    PASS  routing      6 of 6 items passed, 945 s
    PASS  drc          3 of 3 items passed, 1387 s
    PASS  faults       4 of 4 items passed, 437 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mealhada_spmv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    signoff: signoff passed (1901 s)
    signoff: 6 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - setup, func, SS / TT / FF (ps)
     - +58.2 / +240.3 / +313.5
     - +48.5 / +229.7 / +290.5
   * - setup, shift, SS (ps)
     - +440.9
     - +442.6
   * - hold, SS / TT / FF, both modes (ps)
     - +6.2 / +6.9 / +0.1
     - +9.8 / +14.4 / +11.5
   * - placed cells, cell area
     - 62,190, 8,872.7 um2
     - 70,360, 9,468.3 um2
   * - utilization after routing
     - 50.2%
     - 52.6%
   * - wire, vias
     - 353,842 um, 634,536
     - 364,405 um, 676,863
   * - router markers, drc markers in judged rules
     - 0, 0 on 56 of 280 windows
     - 0, 0 on 56 of 280 windows (23,160 in the 15 rules that stock blocks break)
   * - power on the workload at TT (estimate)
     - 64.7 mW
     - 65.2 mW (40.6 in the SRAMs, 7.6 clock, 1.4 leakage)
   * - static IR drop (estimate)
     - 1.01% (7.0 mV)
     - 1.11% (7.8 mV, VSS)
   * - clk port skew at SS, clock slew at TT
     - not recorded here
     - 33.3 ps (limit 55.6), 41.3 ps (limit 60)
   * - coverage, mutants
     - 99.7% / 99.3%, 28 of 30 and 19 of 20
     - the same
   * - die area (goal 26,300 to 26,320 um2)
     - 26,308.4 um2
     - 26,308.4 um2

The own checks passed on the same build: the floorplan and scan targets on final.odb (60 s), the scan
shift through all eight chains (107 s), the four-state run on the final netlist (59 s), the SLVT share
(107 of 70,360 cells, 0.15%) and the read-back of every view (679 s, READBACK PASS; scan_en at FF in
shift mode has 4,182.5 ps of setup and 33.7 ps of hold slack). The faults check planted the four
faults of the own checks, and each was caught.

Worst paths
-----------

The worst setup path at SS (+48.5 ps) runs from u_gather.iss_same_bank[0][1] to the enable of the
decoder's header-store clock gate (u_decoder.u_store_gate.u_icg/ENA). It is the conflict stall, which
must reach the decoder within one cycle, and it ends on a clock gate. A gate's enable is checked
against the clock at the gate, which arrives before the gated tree's flops, and ICGx1 needs about
56 ps of setup, so such a path has about 100 ps less than a flop-to-flop path of the same logic.
Run 06's worst path (+58.2 ps, lane 2's res_valid to lane 5's clock-gate enable) is the same kind:
the permutation unit's round-robin grant over eight lanes (res_pop), which each lane's gate enable
includes, through a 43-load inverter and two buffers across the lane array. Nothing in the reports
asks for a change to either, so none was made.

The worst hold path is scan_in[5] to g_lane[4].u_lane.add2_row[6] (SI) at +9.8 ps at SS and the
same port at +11.5 ps at FF, both in shift mode.

Not checked
-----------

- drc ran on 56 of the die's 280 windows (signoff's sample); other seeds were not run.
- Paths through the SRAMs, power and IR drop rest on the SRAM's typical-only view and are estimates.
- The ECO stage found nothing to mend in either mode, so its routing round did not run in this
  build. It is shown on run 06's database in run 06e.
- The run was not from an empty build folder throughout (start 3b kept start 3a's first stages).
- A release run (`make release` in a clean checkout of b243efc on the same build folder) was started
  and stopped within a minute: make began the ECO stage again, because the ECO's unchanged copy kept
  route.odb's date and so read as older than its inputs' hashes, which would have rebuilt the ECO,
  final, GDS and views before sign-off. flow/eco.tcl now dates the copy when it writes it. The release
  run has not been made, and the fix, which does not change any database's content, was not run in
  a build.

Release bars on the same build
------------------------------

At the end of the session `signoff run --release -j 8` ran on run 07's build from a clean checkout
of b243efc, without a rebuild and without the own checks, while CI ran beside it. It is not the
release run, which is `make release`::

    PASS  faults       4 of 4 items passed, 507 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mealhada_spmv: 30 passed; not applicable: frozen, antenna, rebuilt, levels
