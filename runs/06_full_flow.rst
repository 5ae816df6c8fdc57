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
     - 5,197 s with 12 threads, 25.9 GB
     -
     -
     - 1 router violation left after 64 iterations (see below), 352,343 um of wire, 631,495 vias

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
Iterations 1 and 2 brought the count to 2,430 and 1,482. The route was started again from the same
global-route database with 12 threads in place of 8, and gave the same counts, so the router does not
depend on the thread count. It then fell fast:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 6 to 63
   * - Violations
     - 18,146
     - 2,430
     - 1,482
     - 72
     - 14
     - 1
   * - Minutes (12 threads)
     - 20.5
     - 24.8
     - 12.6
     - 6.0
     - 1.0
     - about 7 in all

The one marker that no iteration removed is M4 spacing at the join of the two result buffers::

    violation type: Metal Spacing
        srcs: inst:u_permute.g_buffer\[1\].u_buffer.u_ram net:u_permute.g_buffer\[0\].u_buffer.rdata[0]
        bbox = (181.0080, 92.9760) - (181.0320, 93.0240) on Layer M4

The floorplan stacked the buffers with no gap, so the upper SRAM's rd_out[0] pin, 48 nm above its
lower edge, faced the lower SRAM's full M4 obstruction. No wire can fix that. Run 06 keeps 0.96 um
between them (commit 56fbaa5).

Since the router converged within 90 minutes, the global-route adjustments were left as they are.
The sign-off run on this database is described below.

Sign-off rehearsal on the routed database
-----------------------------------------

Run 05's routed database went through final and GDS without an ECO, and `signoff run` checked it
whole with 2 cores (about two hours, mostly drc and mutants). Every check passed except these
three:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +70.9 ps (func, SS), hold -18.9 ps at SS, -13.6 ps at TT and -15.6 ps at FF in both modes,
       on one or two endpoints, worst scan_in[6] to u_mat_in.entry_data[0][121]$_DFFE_PP_/SI
   * - routing
     - the one M4 spacing marker at the result buffers described above
   * - record
     - no row in runs/signoff.csv yet

Among the passing checks were drc (56 of 280 windows, no marker in a rule that stock blocks keep,
22,161 markers in the 15 rules that they break too), lvs, gatesim on the routed netlist (24 of 24),
power (64.7 mW, 40.6 mW of it in the SRAMs) and ir (1.11%, 7.8 mV). The remaining checks failed only
because their rows in signoff/pending no longer matched a miss. The flow's own extraction of the same
database found the same hold path at -18.7 ps, within 0.3 ps of sign-off.
