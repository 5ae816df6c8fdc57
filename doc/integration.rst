Mealhada-SPMV integration notes
===============================

Mealhada-SPMV is delivered as a flat hard block, mealhada_spmv, for the 64 slices of the sparse-solver
accelerator. This note gives what the top level needs to place, connect, time and power it. Ports and
registers are specified in the interface description, and the behaviour in the specification.

The block comes in two speed grades with one abstract: the 900 MHz grade (clk at 1.111 ns, release
1.1, built again in release 1.2) and the 1.0 GHz grade (clk at 1.000 ns, release 1.2). Outline,
pins, layers, supply pins, free M7 tracks, ports, registers, modes and port budgets are the same, and
the 1.0 GHz grade's LEF equals the 900 MHz grade's (tests/own/lef_compare.py). The sections up to
"The 1.0 GHz grade" are the 900 MHz grade's; that section gives what differs for the faster one:
clocks, port slacks, scan_en, power, IR drop and the Liberty view's error. Both grades' views are
built by ``make views`` into their own folders (build/flow/views and build/flow-1000/views).

Every figure of the 900 MHz grade below comes from run 12, the release run of release 1.1 (`make
release` of commit f7d4dc1 from an empty build folder, runs/14_release_run.rst); run 15, the grade's
release run of release 1.2, built the same final DEF byte for byte with the same sign-off figures
(runs/16_release_1.2.rst). Each figure names its source: the whole
``signoff run --release`` on that build (report.json, whose recorded figures match runs/signoff.csv),
or OpenSTA on the views that ``make views`` built in it, as read by tests/own/views_readback.sh. Each
topic keeps its figures in one table so that they can be updated in place. Run 12's figures are
those of run 10 B's build, which run 11 recorded, and its final layout is byte for byte B's. Release
1.1 has the outline, pins and abstract of release 1.0 (the LEF views of runs 08 and 12 differ in
their date line only); its clock tree, scan chains and hold buffers differ.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value (run 12)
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
edge. Positions are pin centres along the edge, from the origin, in run 12's abstract.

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
     - In the abstract (run 12)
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

   * - Figure (run 12)
     - SS
     - TT
     - FF
     - Source
   * - clk, mean arrival with BUFx4 on the pin
     - 266.3 ps
     - 196.3 ps
     - 157.4 ps
     - signoff clock_arrival
   * - pclk, mean arrival with BUFx4 on the pin
     - 135.0 ps
     - 97.8 ps
     - 77.2 ps
     - signoff clock_arrival
   * - clk, insertion delay from the pin
     - 238.4 ps
     - 181.0 ps
     - 147.9 ps
     - views read-back
   * - pclk, insertion delay from the pin
     - 122.2 ps
     - 89.7 ps
     - 71.4 ps
     - views read-back

Sign-off also gives a clock skew of 68.3 ps, a skew across the clk port registers of 37.1 ps at SS
in mode func (limit 55.6 ps; the latest is u_mat_in.entry_data[0][145] at 303.4 ps) and 37.1 ps in
mode shift, and a worst clock slew of 55.0 ps at TT (limit 60 ps). Against release 1.0 the skew fell
from 72.8 ps, and the port skew rose from 33.3 ps and the slew from 41.3 ps: each SRAM's clock
buffer now hangs a level higher in the tree, and the input column is still clocked late (see Open
items).

Port budgets and slack
----------------------

The budget is the time that the statement of work gives to the logic outside the block, as input or
output delay against the mean arrival. The minimum delay is 0 on every port. The slack columns are
the worst of the paths from an interface's inputs or to its outputs in mode func, timed by OpenSTA
with the func.sdc view on run 12's final netlist and SPEF and the kit's Liberty (views read-back). On
the whole design they give sign-off's figures at SS (setup +72.7 ps, hold +26.2 ps) and hold at FF
(+9.9 ps); setup at FF reads +272.8 ps here and +273.0 ps in sign-off.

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
     - +89.8
     - +272.8
     - +72.0
     - +13.6
   * - s_mat_tready
     - clk
     - 610 ps
     - +176.8
     - +315.8
     - +181.2
     - +92.3
   * - s_x inputs
     - clk
     - 500 ps
     - +127.8
     - +326.3
     - +81.2
     - +20.3
   * - s_x_tready
     - clk
     - 500 ps
     - +129.3
     - +331.5
     - +184.7
     - +93.3
   * - m_res outputs
     - clk
     - 440 ps
     - +288.8
     - +449.6
     - +93.3
     - +46.6
   * - m_res_tready
     - clk
     - 440 ps
     - +157.1
     - +385.4
     - +69.5
     - +28.3
   * - APB inputs
     - pclk
     - 4 ns
     - +1548.1
     - +1728.4
     - +55.5
     - +21.1
   * - APB outputs
     - pclk
     - 4 ns
     - +1548.1
     - +1728.4
     - +74.1
     - +34.4
   * - scan_in
     - clk, pclk
     - none in func (4 ns in shift)
     - +570.0
     - +818.3
     - +44.9
     - +20.2
   * - scan_out
     - clk, pclk
     - none in func (4 ns in shift)
     - +799.0
     - +944.8
     - +120.0
     - +55.1
   * - rst_n, presetn
     - clk, pclk
     - asynchronous
     - +946.0
     - +1028.7
     - none
     - none

s_apb_prdata and s_apb_pslverr are combinational from s_apb_paddr, and s_apb_pready from s_apb_psel
and s_apb_penable, so the worst APB path runs through the block from input to output inside both
4 ns budgets. In mode func the scan ports carry no data, and only their wires to the first flop and
from the last flop of each chain are bounded (1,111 ps). The thinnest hold at the inputs is on
s_mat_tdata at FF (+13.6 ps, s_mat_tdata[150] into u_mat_in.entry_data[0][150]), and on scan_in
+44.9 ps at SS and +20.2 ps at FF; in release 1.0 scan_in bound at SS (+9.8 ps).

The SDC views give each port delay against the clock pin of the register nearest the mean arrival
at SS. At FF that register (u_gather.iss_same_bank[3][7]) arrives at 158.7 ps, 1.3 ps after the
mean, so input holds at FF read a little more in the views than in the flow's own constraints, which
place the budget at each corner's mean: s_mat_tdata[150] has +11.1 ps at FF there
(tests/own/measure_endpoints.tcl on final.odb with the SPEF, run 12) against +13.6 ps in the view.
At SS the two agree (+72.0 ps).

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
     - Flops (run 12)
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

Mode shift times scan_en with an input delay of 40% of the shift period against both clk and pclk
and a minimum of 0, so the top level must drive scan_en within the same 4 ns budget as the other
scan ports. In run 12 scan_en has +3,377.6 ps of setup slack at SS and +4,235.3 ps at FF, and +98.8
ps and +30.8 ps of hold (views read-back, shift.sdc view).

Power and IR drop
-----------------

The SRAM figures rest on the kit's abstract and typical-only views of fakeram7_256x32, so power and
drop are estimates.

.. list-table::
   :header-rows: 1

   * - Figure (run 12, signoff power and ir)
     - Value
   * - Power on the workload run, TT
     - 64.7 mW, of which 40.6 mW in the SRAMs, 7.6 mW in the clock network and 1.4 mW leakage
       (release 1.0: 65.2 mW)
   * - Static IR drop, 1.5 mW in each SRAM, fed over the M9 pins
     - 1.11% (7.8 mV) on VSS, 0.97% (6.8 mV) on VDD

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
   * - Timing, for planning
     - mealhada_spmv_slow.lib, _typical.lib, _fast.lib
     - written by OpenSTA's write_timing_model from the netlist with the SPEF and the functional SDC
       without its driving cell (which would be counted into every arc). A planning view, not a
       sign-off view: see "The Liberty view is for planning" below
   * - Netlist, for sign-off
     - mealhada_spmv.v
     - the final netlist, with the scan chains, the clock tree, the repair buffers and the fillers.
       With the SPEF, the view for top-level timing sign-off
   * - Netlist without scan
     - mealhada_spmv_noscan.v
     - the synthesized netlist before the scan flops are swapped in
   * - Parasitics
     - mealhada_spmv.spef
     - extracted from the final layout with the kit's extraction rules
   * - Constraints
     - func.sdc, shift.sdc, mealhada_spmv_model.sdc
     - the block's constraints by mode, in ps and fF, and the constraints that the timing model was
       written with. Each stands alone: the flow reads its own SDC on the final netlist with the
       SPEF at the slow corner, and OpenSTA's write_sdc writes it back with every value resolved

The netlist without scan has the same 652 ports as the final one and holds DFFHQNx1 flops where the
final netlist has SDFHx1. It has no chains (scan_in is unused and scan_out is tied low, as in the
RTL), no clock tree and none of the buffers that placement, the clock tree and repair add. scan_en
still reaches the clock gates' test enables and scan_mode the bypass of the reset synchronizers, as
in the RTL. Sign-off's equivalence check proves the final netlist equal to this one with scan_en and
scan_mode held at 0 (run 12: pass). It serves for functional gate-level simulation and top-level
equivalence, not for timing, since the SPEF belongs to the final netlist.

The kit has one set of extraction rules, with a single process corner, so one SPEF serves every
corner. Sign-off extracts with the same rules and via resistances, and its SPEF of run 12 is the
same file apart from the date line (compared at SS, TT and FF). The Liberty corners differ in their cells only.

The flow's own SDC (flow/func.sdc, flow/shift.sdc) places each port budget at the clock tree's
mean arrival with a helper of the signoff command, which an integrator does not have. The SDC views
do not need it: they are written by the timer after reading the flow's SDC on the final netlist, so
each port delay names the register clock pin that the helper chose (-reference_pin), and clocks,
uncertainties, case analysis, derates, loads, driving cells and exceptions appear with their values.
The written reason for each exception stays in the flow's SDC, which each view's header names. The
read-back loads each SDC view into an OpenSTA session that never sources the helper, checks that no
line sources a file and that the helper is undefined after reading, and times every interface.

The Liberty view is for planning
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty abstract is a planning view: use it for floorplanning and early top-level timing, and
time the block at top-level sign-off with the final netlist and the SPEF (flat, or the block's
netlist read beside the top's). Two properties of OpenSTA's write_timing_model, read in its source
(MakeTimingModel) and confirmed by the read-back figures, keep it from being a sign-off view:

- Clock-to-output arcs come from the late analysis only. The earliest arrival at an output is
  therefore too late in the model, which is optimistic for hold at the top, most where an output
  is the AND of several flops (s_mat_tready and s_x_tready, which gate the flop with the
  synchronized reset).
- The model is built with the SDC's derates set aside, so its arcs carry no on-chip variation, and
  its input setup and hold checks come out optimistic by about 5% of the paths they cover.

No second, early Liberty was written: with the clock-to-output analysis fixed to the late side, a
model from an early analysis would have the same fault. The read-back measures the model's error per
interface and corner against the netlist with the SPEF, under the same constraints (table below);
it is shown, not judged.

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
     - the cell and its arcs from clk and pclk, and four figures of each interface, whose error
       against the netlist with the SPEF is measured (below), not judged
   * - SPEF
     - OpenSTA, on the final netlist at SS, TT and FF
     - every driver with a load has parasitics (the clock tree's dummy loads drive none)
   * - SDC
     - OpenSTA, on the final netlist with the SPEF, in sessions that never source the signoff
       command's helper
     - func.sdc at SS and FF, shift.sdc at SS and FF and mealhada_spmv_model.sdc at SS, TT and FF
       stand alone (no line sources a file, the helper undefined after reading) and read without a
       warning, and the slack of each interface (the table above)

Every view has the same 652 signal pins. On run 12's views the script passes, with the figures in the tables of this note. A truncated LEF fails the LEF read (a parser error) and the GDS checks
(no obstruction or pin covers the layout's M7 and M9 shapes). A SPEF without one net's parasitics
fails the annotation check.

The Liberty abstract is measured against the final netlist with the SPEF, interface by interface,
under the same constraints (the timing model's SDC; in the wrapper, zero port delays against clocks
of zero latency at the block's pins). Each figure is against the edge of the interface's clock at the
block's pin: the latest and earliest arrival at the interface's outputs, and the latest and earliest
arrival at its inputs that still meets setup and hold. Paths from inputs straight to outputs (the
APB's pslverr) are set aside. The error is positive where the abstract is optimistic: an output
earlier for setup or later for hold, or an input window wider, than the netlist gives. Figures of
run 12's views (MODEL lines of the read-back).

.. list-table::
   :header-rows: 1

   * - Interface, figure
     - SS: abstract / netlist (ps)
     - Error SS
     - TT: abstract / netlist
     - Error TT
     - FF: abstract / netlist
     - Error FF
   * - s_mat, latest output arrival (setup at the top)
     - 517.4 / 544.0
     - +26.6
     - 375.4 / 394.9
     - +19.5
     - 294.3 / 309.7
     - +15.4
   * - s_mat, earliest output arrival (hold at the top)
     - 514.4 / 410.3
     - +104.1
     - 372.7 / 302.2
     - +70.5
     - 290.4 / 239.3
     - +51.1
   * - s_mat, latest input arrival that meets setup
     - 995.2 / 968.6
     - +26.6
     - 1039.9 / 1020.5
     - +19.4
     - 1063.4 / 1048.0
     - +15.4
   * - s_mat, earliest input arrival that meets hold
     - 133.6 / 152.7
     - +19.1
     - 119.9 / 136.4
     - +16.5
     - 114.3 / 127.5
     - +13.2
   * - s_x, latest output arrival (setup at the top)
     - 667.0 / 701.5
     - +34.5
     - 488.0 / 513.5
     - +25.5
     - 383.7 / 404.0
     - +20.3
   * - s_x, earliest output arrival (hold at the top)
     - 663.2 / 413.8
     - +249.4
     - 475.8 / 304.2
     - +171.6
     - 369.1 / 240.3
     - +128.8
   * - s_x, latest input arrival that meets setup
     - 927.7 / 898.8
     - +28.9
     - 980.2 / 958.8
     - +21.4
     - 1009.4 / 992.3
     - +17.1
   * - s_x, earliest input arrival that meets hold
     - 126.9 / 145.9
     - +19.0
     - 113.4 / 130.3
     - +16.9
     - 108.8 / 122.3
     - +13.5
   * - m_res, latest output arrival (setup at the top)
     - 572.8 / 602.0
     - +29.2
     - 418.6 / 440.1
     - +21.5
     - 328.8 / 345.9
     - +17.1
   * - m_res, earliest output arrival (hold at the top)
     - 353.8 / 322.4
     - +31.4
     - 263.9 / 241.4
     - +22.5
     - 210.8 / 193.6
     - +17.2
   * - m_res, latest input arrival that meets setup
     - 896.9 / 866.4
     - +30.5
     - 968.8 / 946.7
     - +22.1
     - 1007.8 / 990.5
     - +17.3
   * - m_res, earliest input arrival that meets hold
     - 140.3 / 157.2
     - +16.9
     - 115.8 / 128.4
     - +12.6
     - 103.3 / 113.5
     - +10.2
   * - APB, latest output arrival (setup at the top)
     - 450.6 / 473.6
     - +23.0
     - 319.5 / 335.9
     - +16.4
     - 244.0 / 256.7
     - +12.7
   * - APB, earliest output arrival (hold at the top)
     - 248.4 / 219.4
     - +29.0
     - 176.2 / 156.5
     - +19.7
     - 135.2 / 120.8
     - +14.4
   * - APB, latest input arrival that meets setup
     - 9131.9 / 9079.2
     - +52.7
     - 9385.3 / 9348.2
     - +37.1
     - 9523.4 / 9494.9
     - +28.5
   * - APB, earliest input arrival that meets hold
     - 51.1 / 62.0
     - +10.9
     - 44.1 / 51.8
     - +7.7
     - 41.1 / 47.1
     - +6.0

Every figure of the abstract is optimistic. The earliest output arrivals of s_mat_tready and
s_x_tready are the largest errors (104 and 249 ps at SS): each of those outputs is the AND of a
flop and the synchronized reset, and the model keeps only the late clock-to-output. The other
errors, 6 to 53 ps, are mostly the on-chip variation that the model leaves out (5% on each side of
the block's clock tree and paths). Top-level sign-off must therefore use the netlist with the SPEF.

The 1.0 GHz grade
-----------------

The 1.0 GHz grade is the same block timed and built at clk 1.000 ns (``make ... GRADE=1000``, sign-off
name mealhada_spmv-1000). Its figures below come from run 14, the grade's release run of release
1.2 (``make release GRADE=1000`` of commit 5b3a9b9 from an empty build folder,
runs/16_release_1.2.rst), whose final DEF and read-back figures equal run 13's, and name their
source as above: the
``signoff run --release`` of that build, or tests/own/views_readback.sh on the views that ``make
GRADE=1000 views`` built in it (build/flow-1000/views). Everything that this note gives above and
does not repeat here holds for it unchanged: outline, pins and their positions, layers, the free M7
tracks, supply pins, resets, test modes, chain lengths (runs 12 and 14 alike: 1,411 or 1,410 clk
flops in chains 0 to 6, 58 pclk flops in chain 7) and port budgets in picoseconds from the mean
arrival. Only clk's period in mode func changes: 1.000 ns, and 1,000 ps for every bound that the
900 MHz grade sets to one period (the crossings, the asynchronous resets, the wires to and from the
chain ends). The SDC views of the grade give these values resolved; none of its views holds a
1,111 ps bound.

Its LEF equals the 900 MHz grade's in outline, class, every pin's layers and shapes and every layer's
obstructions (tests/own/lef_compare.py against release 1.1's abstract: LEF_COMPARE PASS), so either
grade drops into the same place of the slice.

.. list-table::
   :header-rows: 1

   * - Clocks (run 14)
     - SS
     - TT
     - FF
     - Source
   * - clk, mean arrival with BUFx4 on the pin
     - 266.5 ps
     - 196.7 ps
     - 157.9 ps
     - signoff clock_arrival
   * - pclk, mean arrival with BUFx4 on the pin
     - 135.1 ps
     - 97.9 ps
     - 77.3 ps
     - signoff clock_arrival
   * - clk, insertion delay from the pin
     - 238.7 ps
     - 181.5 ps
     - 148.4 ps
     - views read-back
   * - pclk, insertion delay from the pin
     - 122.9 ps
     - 90.2 ps
     - 71.8 ps
     - views read-back

Against the 900 MHz grade (run 12: clk 266.3 / 196.3 / 157.4 ps, insertion 238.4 / 181.0 / 147.9
ps) the tree is the same within a picosecond. Sign-off gives a clock skew of 58.7 ps, a port skew of
40.4 ps at SS in mode func (limit 50.0 ps, 5% of 1.000 ns; 37.1 ps in the 900 MHz grade against
55.6 ps) and a worst clock slew of 24.0 ps at TT (limit 60 ps).

Port slack in mode func, the worst path of each interface, timed by OpenSTA with the grade's func.sdc
view on its final netlist and SPEF (views read-back, run 14); budgets as in the table above.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Setup SS, 900 MHz grade (run 12)
   * - s_mat inputs
     - +19.5
     - +183.3
     - +60.7
     - +13.5
     - +89.8
   * - s_mat_tready
     - +103.0
     - +208.2
     - +165.3
     - +89.9
     - +176.8
   * - s_x inputs
     - +24.6
     - +235.1
     - +72.4
     - +19.5
     - +127.8
   * - s_x_tready
     - +97.2
     - +258.9
     - +185.2
     - +97.0
     - +129.3
   * - m_res outputs
     - +136.5
     - +295.6
     - +96.8
     - +52.3
     - +288.8
   * - m_res_tready
     - +42.4
     - +274.0
     - +71.4
     - +26.9
     - +157.1
   * - APB inputs
     - +1577.8
     - +1763.7
     - +55.1
     - +20.3
     - +1548.1
   * - APB outputs
     - +1577.8
     - +1763.7
     - +72.5
     - +33.8
     - +1548.1
   * - scan_in
     - +485.7
     - +721.8
     - +21.5
     - +19.6
     - +570.0
   * - scan_out
     - +681.3
     - +829.8
     - +115.1
     - +53.0
     - +799.0
   * - rst_n, presetn
     - +838.3
     - +918.9
     - none
     - none
     - +946.0

scan_en in mode shift: +3,840.6 ps of setup slack at SS and +4,476.6 ps at FF, and +74.5 ps and +32.1 ps of hold (run 12: +3,377.6 and +4,235.3 ps, +98.8 and +30.8 ps) (views read-back, shift.sdc view of the grade).

.. list-table::
   :header-rows: 1

   * - Power and IR drop (run 14, signoff power and ir)
     - Value
   * - Power on the workload run at 1.000 ns, TT
     - 70.2 mW, of which 43.3 mW in the SRAMs, 8.5 mW in the clock network and 1.36 mW leakage (900 MHz grade, run 12: 64.7, 40.6, 7.6 and 1.36 mW)
   * - Static IR drop, 1.5 mW in each SRAM, fed over the M9 pins
     - 1.01% (7.1 mV) on the worst rail (900 MHz grade: 1.11%)

The Liberty views of the grade are planning views like the 900 MHz grade's, with the same two
faults. Their error against the netlist with the SPEF, per interface and corner (MODEL lines of the
read-back, run 14; positive where the abstract is optimistic):

.. list-table::
   :header-rows: 1

   * - Interface, figure
     - SS: abstract / netlist (ps)
     - Error SS
     - TT: abstract / netlist
     - Error TT
     - FF: abstract / netlist
     - Error FF
   * - s_mat, latest output arrival (setup at the top)
     - 484.5 / 509.4
     - +24.9
     - 361.9 / 380.7
     - +18.8
     - 290.1 / 305.3
     - +15.2
   * - s_mat, earliest output arrival (hold at the top)
     - 482.3 / 392.6
     - +89.7
     - 357.9 / 292.0
     - +65.9
     - 286.0 / 234.0
     - +52.0
   * - s_mat, latest input arrival that meets setup
     - 924.1 / 899.9
     - +24.2
     - 955.0 / 937.1
     - +17.9
     - 971.2 / 957.0
     - +14.2
   * - s_mat, earliest input arrival that meets hold
     - 143.9 / 162.8
     - +18.9
     - 121.5 / 135.8
     - +14.3
     - 111.6 / 124.8
     - +13.2
   * - s_x, latest output arrival (setup at the top)
     - 594.3 / 625.2
     - +30.9
     - 438.0 / 460.9
     - +22.9
     - 346.2 / 364.5
     - +18.3
   * - s_x, earliest output arrival (hold at the top)
     - 579.8 / 412.4
     - +167.4
     - 424.9 / 304.6
     - +120.3
     - 334.7 / 241.1
     - +93.6
   * - s_x, latest input arrival that meets setup
     - 824.9 / 797.0
     - +27.9
     - 883.2 / 862.9
     - +20.3
     - 915.7 / 899.6
     - +16.1
   * - s_x, earliest input arrival that meets hold
     - 134.0 / 154.7
     - +20.7
     - 113.6 / 129.0
     - +15.4
     - 106.8 / 120.4
     - +13.6
   * - m_res, latest output arrival (setup at the top)
     - 614.6 / 645.9
     - +31.3
     - 458.9 / 482.4
     - +23.5
     - 368.8 / 387.9
     - +19.1
   * - m_res, earliest output arrival (hold at the top)
     - 355.8 / 324.0
     - +31.8
     - 266.5 / 243.4
     - +23.1
     - 214.2 / 196.4
     - +17.8
   * - m_res, latest input arrival that meets setup
     - 787.5 / 757.3
     - +30.2
     - 858.5 / 836.6
     - +21.9
     - 896.5 / 879.4
     - +17.1
   * - m_res, earliest input arrival that meets hold
     - 139.4 / 156.4
     - +17.0
     - 115.3 / 128.0
     - +12.7
     - 102.9 / 113.1
     - +10.2
   * - APB, latest output arrival (setup at the top)
     - 502.5 / 528.1
     - +25.6
     - 358.0 / 376.4
     - +18.4
     - 275.7 / 290.1
     - +14.4
   * - APB, earliest output arrival (hold at the top)
     - 249.3 / 221.1
     - +28.2
     - 176.8 / 157.6
     - +19.2
     - 135.7 / 121.7
     - +14.0
   * - APB, latest input arrival that meets setup
     - 9128.4 / 9075.4
     - +53.0
     - 9380.3 / 9342.8
     - +37.5
     - 9520.6 / 9491.8
     - +28.8
   * - APB, earliest input arrival that meets hold
     - 51.3 / 62.4
     - +11.1
     - 45.1 / 52.9
     - +7.8
     - 41.6 / 47.7
     - +6.1

Every figure is optimistic, by 6.1 to 167.4 ps; the largest is again the earliest arrival at s_x_tready at SS. Top-level sign-off of the grade must use its netlist with its SPEF.

Release 1.3: the ECO nonfinite
------------------------------

Release 1.3 adds STATUS bit 6, nonfinite, to both grades as a functional ECO on each grade's
released block (the interface description gives the bit, the specification its behaviour). The
ECO'd blocks are mealhada_spmv-nonfinite and mealhada_spmv-1000-nonfinite; ``make eco_views``
builds their views into build/flow/nonfinite/views and build/flow-1000/nonfinite/views, with the
same file names as the bases' views. Their figures below come from the release runs of release 1.3
(runs/18_release_1.3.rst): run 18 for the 1.0 GHz grade and run 19 for the 900 MHz grade, each
``make release`` of commit 9fe905e from an empty build folder, with the sources named as above (the
``signoff run --release`` of the ECO'd build, or tests/own/views_readback.sh on its views).

What stays: outline, pins and their shapes, layers, supply pins, the free M7 tracks, every port,
the modes, the port budgets and every figure of the base that this section does not list. Sign-off's
frozen check found no change of ports, placement, pins, pin order, outline, M8 or M9 against each
grade's base, and tests/own/lef_compare.py found each ECO'd LEF equal to release 1.1's abstract, so
an ECO'd block drops into the base's place unchanged. The ECO adds 19 cells and moves or removes no
cell of the base but fillers.

What changes for the top level:

- STATUS bit 6 reads the nonfinite bit (W1C); software that wrote 0 to bits 1 to 6 of STATUS is
  unaffected, and software that writes 1 to bit 6 of STATUS now clears it.
- Four more scan flops. In both grades chain 0 grows from 1,411 to 1,413 flops (parity 1, as
  before), chain 4 from 1,411 to 1,412 (parity 0, was 1) and chain 7, the pclk chain, from 58 to 59
  (parity 1, was 0); the other chains are unchanged. scan_chains.txt in the ECO's folder gives each
  chain's order; test patterns must be generated again from the ECO'd netlist.
- The hand-off SDC of each mode names as its -reference_pin the clock pin of the register nearest
  the tree's mean arrival. With four more flops and clock nets near the new cells rerouted (run 16
  counted about 40), that register changed (at 900 MHz from u_gather.iss_same_bank[3][7] to
  g_lane[7].u_lane.u_fadd.add1_small_trailing[2], at 1.0 GHz from g_lane[7].u_lane.u_fmul.product[0]
  to u_gather.iss_value[115]), so each interface's slack moves by a few picoseconds against the base's
  views, in either direction, although the paths are the base's. Use the ECO'd block's SDC views
  with its netlist and SPEF.
- The APB inputs' hold slack falls (at 900 MHz from +55.5 to +42.3 ps at SS and from +21.1 to
  +16.0 ps at FF; at 1.0 GHz from +55.1 to +38.2 ps and from +20.3 to +13.6 ps). The read-back
  gives the worst slack of an interface, not its path; the ECO's new APB input path is
  s_apb_pwdata[6] into the new status flop, which run 16 found the thinnest hold before the ECO
  delayed it with one BUFx2 (runs/17_eco_nonfinite.rst), and it is the likely one here (not
  traced in these runs).

Port slack in mode func, the worst path of each interface, timed by OpenSTA with the ECO'd grade's
func.sdc view on its final netlist and SPEF (views read-back), the base's figure in brackets from
the same read-back on the base of the same release run. Printed by
``python3 eco/nonfinite/handoff_tables.py GRADE BASE_FLOW ECO_FLOW`` in each release run's folder
and pasted in.

The 900 MHz grade (run 19):

Port slack in mode func, ECO (base), ps, grade 900:

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - s_mat inputs
     - +87.6 (+89.8)
     - +274.9 (+272.8)
     - +69.5 (+72.0)
     - +9.6 (+13.6)
   * - s_mat_tready
     - +179.2 (+176.8)
     - +313.9 (+315.8)
     - +183.6 (+181.2)
     - +96.2 (+92.3)
   * - s_x inputs
     - +125.6 (+127.8)
     - +328.4 (+326.3)
     - +78.7 (+81.2)
     - +16.4 (+20.3)
   * - s_x_tready
     - +131.7 (+129.3)
     - +329.7 (+331.5)
     - +187.1 (+184.7)
     - +97.2 (+93.3)
   * - m_res outputs
     - +290.9 (+288.8)
     - +447.5 (+449.6)
     - +96.9 (+93.3)
     - +50.4 (+46.6)
   * - m_res_tready
     - +154.3 (+157.1)
     - +387.1 (+385.4)
     - +67.4 (+69.5)
     - +24.7 (+28.3)
   * - APB inputs
     - +1549.4 (+1548.1)
     - +1729.7 (+1728.4)
     - +42.3 (+55.5)
     - +16.0 (+21.1)
   * - APB outputs
     - +1549.4 (+1548.1)
     - +1729.7 (+1728.4)
     - +74.1 (+74.1)
     - +34.4 (+34.4)
   * - scan_in
     - +567.4 (+570.0)
     - +820.1 (+818.3)
     - +42.3 (+44.9)
     - +16.9 (+20.2)
   * - scan_out
     - +799.0 (+799.0)
     - +944.8 (+944.8)
     - +119.9 (+120.0)
     - +55.1 (+55.1)
   * - rst_n, presetn
     - +945.4 (+946.0)
     - +1028.4 (+1028.7)
     - none (none)
     - none (none)

.. list-table::
   :header-rows: 1

   * - Port
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - scan_en, mode shift
     - +3362.8 (+3377.6)
     - +4224.7 (+4235.3)
     - +97.0 (+98.8)
     - +26.9 (+30.8)

.. list-table::
   :header-rows: 1

   * - Sign-off figure, grade 900
     - ECO
     - Base
   * - Setup slack, func, SS (ps)
     - 78.163
     - 72.727
   * - Hold slack, worst corner (ps)
     - 10.182
     - 9.892
   * - Power on the workload at TT (mW)
     - 64.7248
     - 64.7202
   * - Cell area (um2)
     - 8908.06
     - 8905.30
   * - Wire length (um)
     - 356605
     - 356397

At 900 MHz the clk port skew is 37.3 ps (func, SS; base 37.1 ps, limit 55.6 ps), the mean arrival
266.6 ps against 266.3 ps, the worst clock slew 55.0 ps at TT in both, and the IR drop 0.97% on VDD
and 1.11% on VSS in both (signoff clocks and ir, run 19).

The 1.0 GHz grade (run 18):

Port slack in mode func, ECO (base), ps, grade 1000:

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - s_mat inputs
     - +22.1 (+19.5)
     - +177.9 (+183.3)
     - +63.4 (+60.7)
     - +20.5 (+13.5)
   * - s_mat_tready
     - +100.4 (+103.0)
     - +213.6 (+208.2)
     - +162.7 (+165.3)
     - +82.9 (+89.9)
   * - s_x inputs
     - +27.1 (+24.6)
     - +229.7 (+235.1)
     - +75.0 (+72.4)
     - +26.5 (+19.5)
   * - s_x_tready
     - +94.6 (+97.2)
     - +264.4 (+258.9)
     - +182.5 (+185.2)
     - +90.0 (+97.0)
   * - m_res outputs
     - +133.7 (+136.5)
     - +300.9 (+295.6)
     - +95.0 (+96.8)
     - +46.0 (+52.3)
   * - m_res_tready
     - +44.9 (+42.4)
     - +268.6 (+274.0)
     - +74.0 (+71.4)
     - +33.9 (+26.9)
   * - APB inputs
     - +1577.3 (+1577.8)
     - +1763.4 (+1763.7)
     - +38.2 (+55.1)
     - +13.6 (+20.3)
   * - APB outputs
     - +1577.3 (+1577.8)
     - +1763.4 (+1763.7)
     - +72.5 (+72.5)
     - +33.8 (+33.8)
   * - scan_in
     - +488.2 (+485.7)
     - +716.3 (+721.8)
     - +25.2 (+21.5)
     - +27.3 (+19.6)
   * - scan_out
     - +681.3 (+681.3)
     - +829.8 (+829.8)
     - +117.1 (+115.1)
     - +53.8 (+53.0)
   * - rst_n, presetn
     - +838.2 (+838.3)
     - +918.9 (+918.9)
     - none (none)
     - none (none)

.. list-table::
   :header-rows: 1

   * - Port
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - scan_en, mode shift
     - +3843.3 (+3840.6)
     - +4471.2 (+4476.6)
     - +77.3 (+74.5)
     - +39.1 (+32.1)

.. list-table::
   :header-rows: 1

   * - Sign-off figure, grade 1000
     - ECO
     - Base
   * - Setup slack, func, SS (ps)
     - 3.768
     - 2.083
   * - Hold slack, worst corner (ps)
     - 9.528
     - 9.460
   * - Power on the workload at TT (mW)
     - 70.1645
     - 70.1593
   * - Cell area (um2)
     - 8940.82
     - 8938.06
   * - Wire length (um)
     - 358265
     - 358016

At 1.0 GHz the clk port skew is 36.3 ps in both (func, SS; limit 50.0 ps), the mean arrival 266.7 ps
against 266.5 ps, the worst clock slew 24.0 ps at TT, and the IR drop 0.85% on VDD and 1.01% on VSS
in both (signoff clocks and ir, run 18).

What sign-off left out
----------------------

- drc judged 56 of 280 windows of the layout in the release run. Nine more draws (--seed 1 to 9)
  on the same build passed as well; together the ten reached an estimated 184 windows, and the other
  96, mostly in the bank row along the north edge and along the east and south edges, were not
  judged (runs/14_release_run.rst). The markers in the 14 to 16 rules that stock blocks break are
  not judged.
- For the ECO'd blocks of release 1.3, drc judged the sign-off draw and 33 more draws (1.0 GHz) or 18
  more (900 MHz), 0 judged markers in each; two of the windows that the ECO touched in each grade
  were judged by none, among them the decap-only window (18,1) at x 173 um, y 10 um, which the new
  wire u_permute.eco_nonfinite_qn crosses (runs/18_release_1.3.rst).
- SRAM timing comes from the kit's typical view at every corner, derated by 10% instead of 5%, so
  every path through an SRAM has an estimated slack.
- SRAM power and the IR drop rest on the macro's abstract, so they are estimates.

Open items
----------

- The 1.0 GHz grade's drc judged 56 of 280 windows in run 14 and, with nine more draws on the same
  build (each passed), an estimated 181; the other 99 were not judged (runs/16_release_1.2.rst).
- The 1.0 GHz grade meets setup at SS by 2.1 ps (the FP lanes' first multiplier stage) and hold at FF
  by 9.5 ps; its port skew is 40.4 ps against a limit of 50.0 ps.
- The Liberty view is a planning view, optimistic in every measured figure (see the read-back
  comparison); time the block at top-level sign-off with the netlist and the SPEF.
- The x load and matrix input columns are clocked about 25 and 11 ps after the mean arrival at SS,
  which sets the port skew (37.1 ps, limit 55.6 ps; 40.4 ps in the 1.0 GHz grade, limit 50.0 ps) and
  keeps about 2,340 hold buffers on their data inputs, in both grades.
