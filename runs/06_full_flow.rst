Run 05: the frozen RTL through the flow
=======================================

Run 05 takes the frozen RTL (3fea47f) through every stage with 8 threads in its own build folder,
with the lane regions as a placement guide (run 04), the clock-tree script that buffers each SRAM
clock pin, hold repair in shift mode and the two routing stages. It reached detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time, peak memory
     - Setup WNS / TNS (ps)
     - Hold (ps)
     - Notes
   * - synthesis
     - 104 s, 0.25 GB
     -
     -
     - 53,242 cells, 10,672 um2 with the macros
   * - floorplan, power grid
     - 21 s and 152 s
     -
     -
     - die 191.808 x 137.160 um, 46.04% at floorplan
   * - placement
     - 1,098 s, 1.7 GB
     - +77.3 / 0
     - +13.4
     - ideal clocks, 11,799 um2
   * - clock tree
     - 574 s, 2.35 GB
     - +19.3 / 0
     - +6.1
     - SS and FF, 3,725 hold buffers, 12,459 um2 (50%)
   * - clock tree, shift mode
     - 115 s, 1.4 GB
     - -3,325 (see below)
     - +10.0
     - 28 hold buffers
   * - global route
     - 416 s, 2.2 GB
     - +7.5 / 0
     - -0.1
     - no overflow, 18.3% usage (M2 28.6%, M3 31.7%, M7 0.5%), 458,791 um, 303 hold buffers
   * - detailed route
     - running at landing
     -
     -
     - 18,146 violations after iteration 0 (32 minutes, 22.4 GB), 2,430 after iteration 1 and 1,482
       after iteration 2, about 17 minutes each

The shift-mode setup miss came from the resets. In shift mode rst_n and presetn carry the tester's
4 ns of input delay, and the clk-to-pclk bound of 1,111 ps also covered their paths into the other
domain's synchronizer::

    worst slack max -3325.0
    tns max -6421.8

shift.sdc now bounds those two paths at 5,111 ps (commit 507ea77), and a timing session on this run's
clock-tree database with the new file met every shift-mode setup path. The database was not rebuilt
for it, because the change moves no path that the flow repairs.

Checks on the clock-tree database, with its netlist standing in for the final one (signoff runs with
the flow folder pointed at a copy that links final.odb to cts.odb):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, structure
     - pass
   * - equiv (synthesized against the clock-tree netlist, scan_en and scan_mode at 0)
     - pass, 6 of 6 items
   * - rtl (RTL against the clock-tree netlist, scan_en and scan_mode at 0)
     - pass, 6 of 6 items
   * - crossings
     - pass after the payload entry was renamed to u_cdc.round_* (9 of 9 items)
   * - gatesim (all twelve runs on the synthesized and the clock-tree netlists, random starts)
     - pass, 24 of 24 items
   * - early sign-off on the placed database (lock, placement, exceptions, constrained, sdc)
     - pass

Detailed routing is the slowest stage. Iteration 0 of this run ended with these router violations,
most of them end-of-line keep-outs and shorts on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0    105      0     42      0      6      0      1
    EOL                  0    982      0    173      0     59      0      0      0      1      0
    Metal Spacing       83    329      0   1012      0     65      0      5      0      1      0
    Recheck              7   3658      0   2115      0    348      0     29      0      2      0
    Short                0   1192     33    345     21    104     10     28      1     14      0
    eolKeepOut           0   6453      0    582      0    331      0      6      0      3      0

The wire after iteration 0 was 354,257 um, of which M2 83,145, M3 149,682, M4 69,885 and M7 1,177 um.
Iterations 1 and 2 brought the count to 2,430 and 1,482, so the router converges, but more slowly
with each iteration. The run was still in iteration 3 when the session ended.
An earlier route of run 03's placement ended iteration 0 with
18,188 violations after 29 minutes and stood at 13,763 midway through iteration 1, most of them on M2,
which carries about a third of the wire while M7 carries almost none. Reserving more of M2 and M3 at
global routing is the next change to judge, by the count after iteration 0. Parasitic extraction,
timing after routing, power, IR drop, DRC and LVS have not been run on this design yet.
