Run 09: release 1.0's build measured for area and power recovery
=================================================================

Release 1.0 (run 08, 55123f6) carries 12,381 hold buffers, 17.6% of its 70,360 placed cells. Before
the flow changed, we measured that build with the scripts that will judge the next release, so that
both are counted the same way. Nothing was rebuilt: every figure below comes from release 1.0's own
build folder (the run 08 databases, its SPEF from `make views`), read by the commit that adds this
record.

The scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - What it measures
     - Seen to fail on
   * - tests/own/hold_buffers.tcl
     - Hold buffers on a database: every instance named hold<n> (repair_timing's names) or
       eco_hold_<n> (the routing ECO's fallback), which must be a buffer. Each is counted once by
       the class of the final sinks behind it through any buffers (or "mixed"), and each pin that a
       hold buffer drives is counted by class. Chains that start at an input port are counted by
       port. HOLD_BUFFERS_MAX judges a limit.
     - a missing, truncated or non-database file; an AND2 renamed hold999999; a flop's D pin cut
       from its hold chain (five dangling buffers); a flop renamed outside every unit; an empty
       block; HOLD_BUFFERS_MAX=6190 on this build (12,381 above the limit)
   * - flow/endpoint_paths.tcl and tests/own/measure_endpoints.tcl
     - The worst hold and setup path of every endpoint, with the clock arrival (midway between early
       and late) of the launching and capturing register and whether both hang on one clock net.
       One corner and one mode a session, with the parasitics of the clock tree's estimate, the
       global-route guides, a fresh global route of a database saved before it, or a SPEF.
     - a missing database; global-route parasitics asked of the placed database (EST-0005)
   * - tests/own/endpoint_classes.py
     - Endpoint classes, hold endpoints under margins by class, the shift of hold slack between
       two stages by class, and skew between registers that talk.
     - a CSV with a cut line; an endpoint outside every unit; a missing file; skew with --max 30
       on this build (64.7 ps)
   * - tests/own/clock_tree.tcl
     - The clock trees' structure: levels, cells, leaves, clock gates against their registers,
       SRAM clock pins against the flops near them, with SPEF at SS
     - a missing database and SPEF; a text file as the database and as the SPEF; no output file
   * - tests/flow/check_floorplan.tcl (scan_chain_order)
     - The traced order of every chain against scan_chains.txt
     - the description with two neighbouring flops of chain 0 swapped

Endpoint classes are SI pins (same leaf as the flop before in the chain, or across leaves), D pins
by unit (gather and crossbar, lanes, decoder, matrix input, x load, permutation, APB with CDC and
control), SRAM inputs, clock-gate enables, paths from input ports and paths to output ports.

Skew between registers that talk was defined before either build was measured. For every register
endpoint (a flop's D or SI pin, an SRAM input) the launching register of its worst hold path and of
its worst setup path make a pair, and so does an SRAM that launches into a flop. Each pair counts
once, a register that feeds itself makes no pair, and pairs across clk and pclk or with a port are
left out. Skew is the capture register's clock arrival less the launch register's, in mode func at
SS on the final SPEF. Clock-gate enables are listed apart, because the gate sits above the
registers that it clocks by design. The figure is the largest magnitude over D, SI and SRAM pairs.

Hold buffers
------------

All 12,381 are BUFx2_ASAP7_75t_R, none dangling. By the final sinks behind each buffer:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Pins driven
   * - SI
     - 7,594
     - 7,728
   * - D, x load
     - 1,350
     - 256
   * - logic, matrix input
     - 1,006
     - 514
   * - SRAM inputs
     - 459
     - 171
   * - D, matrix input
     - 256
     - 256
   * - other D (gather 74, lanes 85, decoder 78, control 2)
     - 239
     - 93
   * - other logic inputs
     - 225
     - 348
   * - mixed (406 SI with SRAM, 295 SI with lane D, 258 SI with decoder logic, ...)
     - 1,252
     -
   * - inputs of other buffers, SE
     -
     - 1,574, 7

2,396 buffers sit on chains from input ports: 1,349 from s_x_tdata, 1,002 from s_mat_tdata, 17 from
s_apb_pwdata, 13 from scan_in. The x load takes 5.3 buffers per data bit.

Hold endpoints by class and stage
---------------------------------

The clock tree's figures are on cts.odb with the tree's estimate, global route's on the same
database routed again with the flow's settings (before its repair) and on global_route.odb (after),
and the routed figures on final.odb with the SPEF. Endpoints under 20 ps at FF, mode func:

.. list-table::
   :header-rows: 1

   * - Class
     - Tree (after repair)
     - Global route, before repair
     - Global route, after
     - Routed (SPEF)
   * - SI across leaves (5,139)
     - 2
     - 82
     - 0
     - 209 (counted with SI same leaf)
   * - SI same leaf (4,786)
     - 0
     - 7
     - 0
     -
   * - SRAM inputs (420)
     - 0
     - 102
     - 0
     - 10
   * - D decoder, gather, lanes, x load
     - 3
     - 45
     - 0
     - 78
   * - input ports
     - 0
     - 23
     - 0
     - 16
   * - all
     - 5
     - 259
     - 0
     - 313

The routed build's worst hold slack is +9.8 / +14.4 / +11.5 ps at SS / TT / FF, equal to sign-off's.

The margin for each class comes from how far its endpoints near the margin move between stages.
The loss from the tree's estimate to global route comes from the clock more than the data: the 54
SI endpoints that lost more than 5 ps also saw their capture clock move 9.9 ps later against the
launch on average, and the worst (u_gather.iss_word) lost 25.5 ps with 23.5 ps of it in the clock.
Endpoints under 30 ps at FF (under 45 ps at SS, where only scan_in binds):

.. list-table::
   :header-rows: 1

   * - Class
     - Tree to global route: worst, 1%
     - Global route to SPEF: worst
   * - SI same leaf
     - -1.6, -0.6
     - -3.8
   * - SI across leaves
     - -25.5, -6.7
     - -11.5 (-14.3 at SS)
   * - D gather
     - -2.7, -2.4
     - -10.6
   * - D lanes
     - -2.5, -1.5
     - -10.6 (-15.8 at SS, from 31 ps)
   * - D decoder
     - -15.8, -12.8
     - -4.4
   * - D x load
     - -8.2, -8.2
     - -7.2
   * - D permutation, control, matrix input
     - +0.3, -0.1, -0.3
     - -1.4, -1.7, -3.0
   * - SRAM inputs
     - -24.9, -23.9
     - -7.1
   * - input ports (data)
     - -14.4, -12.0
     - -4.2
   * - scan_in
     - -3.5 at SS
     - -29.4 at SS (scan_in[5], 39.2 to 9.8 ps)

Skew between registers that talk
--------------------------------

.. list-table::
   :header-rows: 1

   * - Pairs
     - Count
     - Skew min, max (ps)
     - Mean magnitude
     - 99% magnitude
   * - D
     - 11,352
     - -36.9, +37.7
     - 4.6
     - 32.3
   * - SI
     - 9,925
     - -44.7, +44.6
     - 1.5
     - 23.0
   * - SRAM inputs
     - 430
     - -22.8, +59.7
     - 16.6
     - 57.3
   * - SRAM outputs
     - 115
     - -64.7, -16.4
     - 35.0
     - 64.6
   * - counted
     - 21,822
     - largest 64.7
     - 3.6
     - 32.4
   * - clock-gate enables (apart)
     - 19
     - -165.5, -67.8
     - 130.3
     -

The largest pairs are SRAM reads: u_gather.g_bank[1].u_bank.u_ram into u_gather.bank_data[63],
-64.7 ps, with the SRAM clocked late.

Worst hold paths by class, SS, func (launch and capture clock arrival in brackets)::

    SI across leaves  25.6 ps  u_gather.iss_value[116] -> g_lane[4].u_lane.u_fmul.product[27]/SI  (258.2, 260.9)
    SI same leaf      46.4 ps  g_lane[5].u_lane.u_fmul.product[1] -> ...mul1_product[8]/SI          (259.7, 259.8)
    D lanes           24.6 ps  u_gather.op_last[5] -> g_lane[5].u_lane.mul1_last/D                 (258.3, 261.2)
    D gather          42.1 ps  u_gather.iss_value[82] -> u_gather.rd_value[82]/D                   (253.2, 262.9)
    D x load          55.5 ps  u_xload.beat[3] -> u_xload.xw_word[3]/D                             (293.8, 292.9)
    SRAM inputs       82.7 ps  u_xload.xw_data[156] -> u_gather.g_bank[4].u_bank.u_ram/wd_in[28]   (297.2, 278.6)
    input ports        9.8 ps  scan_in[5] -> g_lane[4].u_lane.add2_row[6]/SI                      (port, 259.2)

At FF the same classes bind at 11.5 to 20.6 ps, and an SI pair on one leaf has about 20 ps of slack
with no buffer: clock to QN 32.8 ps, SI hold time 4.9 ps, 8 ps uncertainty. The blanket 20 ps margin
therefore put a buffer on almost every SI pin, whether or not its flops shared a leaf.

The clock tree
--------------

clk reaches 9,875 flops, 10 SRAMs and 9 clock gates through 1,158 buffers (135 BUFx12, 1,023 BUFx8)
and 884 dummy loads, every flop at depth 7 (the gates count as a stage), 1,027 leaves of 9 sinks on
average. Arrivals at SS with SPEF:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Output arrival min, mean, max (ps)
   * - 5
     - 20
     - 180.6, 189.5, 197.4
   * - 6
     - 104
     - 212.3, 226.5, 235.3
   * - 7 (leaves)
     - 1,023
     - 247.8, 263.9, 312.3

Flops arrive at 229.5 to 302.3 ps (mean 264.1, 72.8 ps apart), so most of the spread comes in the
last level. The eight lane gates sit at level 4 inside their lanes, 1.4 to 6.4 um from the centroid
of their 692 registers each, and their registers arrive within 5.5 to 7.2 ps of each other, 0.7 ps
later to 7.3 ps earlier than the ungated mean (266.9 ps). The decoder's store gate sits at level 3,
6.0 um from its 768 registers. The spread is in the ungated registers: the x load averages 288.8 ps
and the matrix input 274.8 ps, against 262.6 ps in the lanes, and one leaf of u_gather.iss_word
arrives at 302 ps. Every SRAM clock pin arrives after the flops within 20 um of it, by 15.8 to
51.7 ps (banks 0 and 1 latest); each SRAM hangs on a copy of a leaf buffer fed from that leaf
buffer's own input. pclk reaches 58 flops and the APB gate, 135.3 ps mean, 14.9 ps apart.

Power
-----

`signoff run --only power` on the build, with its own --out (231 s, 1.46 GB): 65.2249 mW on the
workload at TT, split as internal 40.7213, switching 8.1443, leakage 1.3593 mW, or as clock 7.6384,
sequential 9.5470, combinational 7.4598 and macro 40.5797 mW.

What was not run
----------------

The per-class figures at global route before its repair come from a fresh global route of cts.odb
in a measuring session, which repeats the flow's settings but not its session. The tree's figures
are after its repair, so they show the repair's residue, not the need. Hold at TT was measured on
the SPEF only.
