Mealhada-SPMV integration notes
===============================

Mealhada-SPMV is delivered as a flat hard block, mealhada_spmv, for the 64 slices of the sparse-solver
accelerator. This note gives what the top level needs to place, connect, time and power it. Ports and
registers are specified in the interface description, and the behaviour in the specification.

Every figure below comes from run 06 (commit 56fbaa5, runs/08_routed_signoff.rst) and names its
source: the whole ``signoff run`` on that database (runs/signoff.csv), or OpenSTA on the views that
``make views`` builds from it, as read by tests/own/views_readback.sh. Each topic keeps its figures in
one table so that they can be updated in place.

Run 07 (commit 40bb4f6, runs/10_closure_run.rst) is the signed-off build, and its tables have not
been carried over here yet. Its main figures differ from run 06's: setup +48.5 ps at SS, hold +9.8,
+14.4 and +11.5 ps at SS, TT and FF, 70,360 placed cells, 65.2 mW on the workload and 1.11% of static
IR drop (both estimates), clk port skew 33.3 ps at SS, and the same outline, pins and chains. Its
read-back of every view passed, with scan_en at 4,182.5 ps of setup and 33.7 ps of hold slack at FF
in shift mode.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value (run 06)
   * - Die
     - 191.808 x 137.160 um, long side east to west, origin at the south-west corner (LEF FOREIGN
       0 0, GDS top cell mealhada_spmv with its boundary on 235/0 at the die)
   * - Core
     - 187.488 x 132.840 um, 2.16 um inside the die on every side
   * - Orientation
     - R0, for which the pin sides below hold. MX moves the south pins to the north edge, and MY
       swaps the west and east edges.

Pins
----

Signal pins are 0.024 um wide at the die edge: M4 on the west and east edges, M5 on the south
edge. Positions are pin centres along the edge, from the origin, in run 06's abstract.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position (um)
   * - west
     - M4
     - s_mat_tdata[255:0], s_mat_tvalid, s_mat_tlast, s_mat_tready
     - y 50.652 to 75.420
   * - west
     - M4
     - s_x_tdata[255:0], s_x_tvalid, s_x_tlast, s_x_tready
     - y 75.516 to 100.284
   * - east
     - M4
     - m_res_tdata[31:0], m_res_tvalid, m_res_tlast, m_res_tready
     - y 66.972 to 70.236
   * - south
     - M5
     - clk, scan_in[7:0]
     - x 55.932 (clk), 56.028 to 56.700
   * - south
     - M5
     - pclk, rst_n, presetn, s_apb_*, scan_en, scan_mode, scan_out[7:0]
     - x 94.332 to 102.876

Layers, the free M7 tracks and the supply pins
----------------------------------------------

The block routes its signals on M2 to M7 and leaves every third M7 track free over the whole die,
for the top level's HBM return buses. M7 tracks are vertical at a 0.064 um pitch, so the free ones
are at x = 0.016 + 0.192 k um (k = 0 to 998, 999 tracks), and each is open from the south edge to
the north edge. The abstract obstructs the other 1,998 M7 tracks with strips of wire width (0.032 um),
so a top-level wire of minimum width on a free track keeps the normal spacing to the block.

M8 and M9 carry power. The block's M8 straps are covered by an obstruction over the whole outline, and
the top level must not route on M8 over the block. The supply pins are the block's M9 straps, which
the top level's M9 grid or bumps must land on. The abstract has no other M9 obstruction.

.. list-table::
   :header-rows: 1

   * - Layer
     - In the abstract (run 06)
   * - M1 to M6
     - obstruction over the whole outline
   * - M7
     - 1,998 strips, 0.032 um wide and full height, with the 999 free tracks between them
   * - M8
     - obstruction over the whole outline
   * - M9
     - 18 VDD straps with their west edge at x = 4.36 + 10.8 k um and 17 VSS straps at x = 9.76 +
       10.8 k um, each 1.6 um wide, from y 2.065 (VDD) or 2.151 (VSS) to 135.009 um

Clocks
------

clk (1.111 ns in func, 10 ns in shift) and pclk (10 ns) are asynchronous. The port budgets count from
the mean arrival of each clock at the block's registers. For the block's registers to see the clock
when the neighbouring registers do, the top-level tree must reach the block's clock pin earlier than
its own registers by the insertion delay below. Sign-off measures the arrival with the SDC's driving
cell (BUFx4) on the clock pin. The insertion delay from the pin itself, with no driver, comes from
the netlist with the SPEF.

.. list-table::
   :header-rows: 1

   * - Figure (run 06)
     - SS
     - TT
     - FF
     - Source
   * - clk, mean arrival with BUFx4 on the pin
     - 264.2 ps
     - 194.9 ps
     - 156.4 ps
     - signoff clock_arrival
   * - pclk, mean arrival with BUFx4 on the pin
     - 135.3 ps
     - 97.9 ps
     - 77.3 ps
     - signoff clock_arrival
   * - clk, insertion delay from the pin
     - 236.3 ps
     - 179.6 ps
     - 146.9 ps
     - views read-back
   * - pclk, insertion delay from the pin
     - 122.1 ps
     - 89.7 ps
     - 71.5 ps
     - views read-back

Sign-off also gives a clock skew of 67.7 ps, a skew of 32.1 ps across the port registers and a worst
clock slew of 46.4 ps.

Port budgets and slack
----------------------

The budget is the time that the statement of work gives to the logic outside the block, as input or
output delay against the mean arrival. The minimum delay is 0 on every port. The slack columns are
the worst of the paths from an interface's inputs or to its outputs in mode func, timed by OpenSTA
with flow/func.sdc on run 06's final netlist and SPEF and the kit's Liberty (views read-back). On the
whole design they agree with sign-off's figures: setup +58.2 ps at SS, hold +6.2 ps at SS, and hold
+0.2 ps at FF, where sign-off gives +0.1 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - s_mat inputs
     - clk
     - 610 ps
     - +169.8
     - +313.6
     - +63.7
     - +14.4
   * - s_mat_tready
     - clk
     - 610 ps
     - +188.9
     - +320.4
     - +176.3
     - +91.3
   * - s_x inputs
     - clk
     - 500 ps
     - +151.9
     - +336.4
     - +70.0
     - +14.5
   * - s_x_tready
     - clk
     - 500 ps
     - +107.4
     - +315.1
     - +206.5
     - +105.9
   * - m_res outputs
     - clk
     - 440 ps
     - +294.9
     - +450.4
     - +94.4
     - +48.1
   * - m_res_tready
     - clk
     - 440 ps
     - +157.2
     - +385.6
     - +69.8
     - +16.8
   * - APB inputs
     - pclk
     - 4 ns
     - +1554.5
     - +1735.2
     - +36.7
     - +13.2
   * - APB outputs
     - pclk
     - 4 ns
     - +1554.5
     - +1735.2
     - +72.1
     - +33.4
   * - scan_in
     - clk, pclk
     - none in func (4 ns in shift)
     - +637.1
     - +850.7
     - +6.2
     - +0.2
   * - rst_n, presetn
     - clk, pclk
     - asynchronous
     - +942.4
     - +1026.7
     - none
     - none

s_apb_prdata and s_apb_pslverr are combinational from s_apb_paddr, and s_apb_pready from s_apb_psel
and s_apb_penable, so the worst APB path runs through the block from input to output inside both
4 ns budgets. In mode func the scan inputs carry no data, and only their wires to the first flop of
each chain are bounded (1,111 ps). The thin hold on scan_in (+0.2 ps at FF) is the path from
scan_in[4] to the first flop of chain 4, which the top level's scan routing must not make faster.

Resets
------

rst_n resets the clk domain and presetn the pclk domain. Both are asynchronous at the port and enter
two-flop synchronizers. Each must stay low for at least 40 ns with both clocks running, so that each
domain also sees the other's reset, and may rise in any order. The wire to the first synchronizer
stage is bounded to 1,111 ps inside the block.

While the synchronized rst_n is low, s_mat_tready, s_x_tready and m_res_tvalid are 0, and while the
synchronized presetn is low, s_apb_pready is 0, so no transfer is taken by logic in reset and an APB
access in the first cycles after presetn rises waits. After a reset of clk the engine stays idle
until software writes RUN 0 and then 1. A reset of one clock alone is safe (see the specification).

Test modes and scan
-------------------

In mode func, scan_en and scan_mode are 0. In mode shift both are 1, both clocks run at 100 MHz, and
the tester drives rst_n and presetn directly, since scan_mode bypasses the reset synchronizers. Every
scan port has 40% of the 10 ns shift period (4 ns) outside the block in each direction.

Eight chains run from scan_in[i] to scan_out[i]. The flops are SDFHx1, which have only an inverted
output, so a chain with an odd number of flops inverts the pattern (parity 1). The flow writes each
chain's length and parity to scan_chains.txt in its build folder.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops (run 06)
     - Parity
   * - 0, 1, 2
     - clk
     - 1,411 each
     - 1
   * - 3
     - clk
     - 1,410
     - 0
   * - 4, 5
     - clk
     - 1,411 each
     - 1
   * - 6
     - clk
     - 1,410
     - 0
   * - 7
     - pclk
     - 58
     - 0

Run 06 held scan_en at 1 by case analysis in mode shift. From run 07 on, shift mode times scan_en
instead, with an input delay of 40% of the shift period against both clk and pclk and a minimum of 0,
so the top level must drive scan_en within the same 4 ns budget as the other scan ports. Run 07's
shift constraints on run 06's layout, which was not built for them, give scan_en +3431.2 ps of setup
at SS and +4260.6 ps at FF, and +0.3 ps of hold at SS but -14.7 ps at FF (views read-back). Run 07
repairs against these constraints, and its figures will replace these.

Power and IR drop
-----------------

The SRAM figures rest on the kit's abstract and typical-only views of fakeram7_256x32, so power and
drop are estimates.

.. list-table::
   :header-rows: 1

   * - Figure (run 06, signoff power and ir)
     - Value
   * - Power on the workload run, TT
     - 64.7 mW, of which 40.6 mW in the SRAMs, 7.6 mW in the clock network and 1.4 mW leakage
   * - Static IR drop, 1.5 mW in each SRAM, fed over the M9 pins
     - 1.01% (7.0 mV)

The 3% static IR-drop limit is the block's share. A top level that adds its own drop must take it
from its own budget, since the drops add.

Views
-----

``make views`` builds each view from the final database into the flow's build folder, under views/,
with one OpenROAD session for each view and for each Liberty corner, because a session with several
corners loaded gives a fast view the slow clock-to-output and hides hold misses. None of them is
committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - mealhada_spmv.gds
     - streamed from the final DEF with the kit's layer map, standard cells as instances. The ten
       fakeram7_256x32 macros are empty cells, since the kit ships no layout for them.
   * - Abstract
     - mealhada_spmv.lef
     - pins and obstructions as in the tables above
   * - Timing
     - mealhada_spmv_slow.lib, _typical.lib, _fast.lib
     - written by OpenSTA from the netlist with the SPEF and the functional SDC without its driving
       cell, so that the port timing matches sign-off's without counting the port driver into every
       arc
   * - Netlist
     - mealhada_spmv.v
     - the final netlist, with the scan chains, the clock tree, the repair buffers and the fillers
   * - Netlist without scan
     - mealhada_spmv_noscan.v
     - the synthesized netlist before the scan flops are swapped in
   * - Parasitics
     - mealhada_spmv.spef
     - extracted from the final layout with the kit's extraction rules
   * - Constraints
     - func.sdc, shift.sdc
     - the block's constraints by mode, in ps and fF

The netlist without scan has the same 652 ports as the final one and holds DFFHQNx1 flops where the
final netlist has SDFHx1. It has no chains (scan_in is unused and scan_out is tied low, as in the
RTL), no clock tree and none of the buffers that placement, the clock tree and repair add. scan_en
still reaches the clock gates' test enables and scan_mode the bypass of the reset synchronizers, as
in the RTL. Sign-off's equivalence check proves the final netlist equal to this one with scan_en and
scan_mode held at 0 (run 06: pass). It serves for functional gate-level simulation and top-level
equivalence, not for timing, since the SPEF belongs to the final netlist.

The kit has one set of extraction rules, with a single process corner, so one SPEF serves every
corner. Sign-off extracts with the same rules and via resistances, and its SPEF of run 06 is the
same file apart from the date line. The Liberty corners differ in their cells only.

The SDC files source the signoff command's sdc.tcl, which places each port budget at the mean clock arrival
(at_mean_arrival), so they read only where that command is installed. At the top level the Liberty
view carries the same port timing.

Read-back
---------

tests/own/views_readback.sh FLOW_DIR reads every view once with the tool that consumes it and fails
with a FAIL line if a view can't be read or checks out wrong.

.. list-table::
   :header-rows: 1

   * - View
     - Reader
     - Checks
   * - GDS
     - KLayout
     - one top cell mealhada_spmv, bounding box equal to the die, every M7 shape under the abstract's
       M7 obstruction, every M9 shape on a supply pin of the abstract
   * - LEF
     - OpenROAD, with the kit's technology LEF
     - class BLOCK, size of the die, signal pins on M4 and M5, VDD and VSS on M9 only, M1 to M6 and M8
       obstructed, no M9 obstruction, M7 strips over the full height with an opening every 0.192 um
       across the whole width
   * - Netlists
     - OpenROAD, linked against the cell and SRAM LEF and Liberty
     - both link, as many scan flops in the final netlist as plain flops in the one without scan, and
       the same SRAMs
   * - Liberty, three corners
     - OpenSTA, as a cell in a generated wrapper
     - the cell and its arcs from clk and pclk, and four port figures (below)
   * - SPEF
     - OpenSTA, on the final netlist at SS, TT and FF
     - every driver with a load has parasitics (the clock tree's dummy loads drive none)
   * - SDC
     - OpenSTA, on the final netlist with the SPEF
     - func.sdc at SS and FF and shift.sdc at SS and FF read without a warning, and the slack of each
       interface (the table above)

Every view has the same 652 signal pins. On the views that the current rules build from run 06's
final database the script passes, with the figures in the tables of this note. A truncated LEF fails the LEF read (a parser error) and the GDS checks
(no obstruction or pin covers the layout's M7 and M9 shapes). A SPEF without one net's parasitics
fails the annotation check.

The abstract is compared with the netlist and SPEF, both with the functional SDC without its driving
cell, at m_res_tdata[0] (arrival from the clk edge at the pin) and s_mat_tdata[0] (the latest and
earliest arrival that meet setup and hold). The tolerance is 10% of the insertion delay plus 5 ps,
since the model counts the block's clock tree without its 5% on-chip variation on launch and capture.

.. list-table::
   :header-rows: 1

   * - Figure (run 06), ps
     - Abstract SS
     - Netlist SS
     - Abstract TT
     - Netlist TT
     - Abstract FF
     - Netlist FF
   * - clk to m_res_tdata[0], latest
     - 372.8
     - 377.5
     - 274.6
     - 279.2
     - 218.1
     - 222.9
   * - clk to m_res_tdata[0], earliest
     - 366.0
     - 322.8
     - 272.6
     - 241.5
     - 218.0
     - 193.9
   * - latest s_mat_tdata[0] arrival for setup
     - 1133.5
     - 1114.0
     - 1140.2
     - 1126.0
     - 1139.6
     - 1128.4
   * - earliest s_mat_tdata[0] arrival for hold
     - 133.8
     - 151.4
     - 115.8
     - 129.3
     - 107.6
     - 118.4

The model has one clock-to-output table per arc, the late one, so its earliest clock-to-output is
too late by up to 43 ps at SS and 24 ps at FF. Top-level hold checks on paths from the block's
outputs must allow for that, or time those paths with the netlist and SPEF. The model's input
checks are also up to 20 ps optimistic at SS and 11 ps at FF for setup, and 18 ps at SS and 11 ps
at FF for hold.

What sign-off left out
----------------------

- drc judged 56 of 280 windows of the layout, and no other sample (--seed) was run. The 22,525
  markers in the 15 rules that stock blocks break are not judged.
- SRAM timing comes from the kit's typical view at every corner, derated by 10% instead of 5%, so
  every path through an SRAM has an estimated slack.
- SRAM power and the IR drop rest on the macro's abstract, so they are estimates.
- ``make signoff`` has not yet run in one piece from a clean checkout.

Open items
----------

- The block is not signed off until ``make signoff`` passes from a clean checkout. Run 07, a new
  closure run, is under way and will replace the figures of this note.
- Hold is thin in run 06: +0.1 ps at FF in sign-off on the scan_in[4] path, where the flow's own
  two-corner timing saw -4.5 ps. Run 06's final database was taken from the route without the hold
  ECO. Run 07 repairs hold with larger margins and has the ECO in its chain.
- The Liberty view has no early clock-to-output (see the read-back comparison).
- The SDC views depend on the signoff command's sdc.tcl for at_mean_arrival.
- From run 07 on, scan_en is timed in shift mode, and the top level must meet its 4 ns budget. On
  run 06's layout that timing shows -14.7 ps of hold at FF.
