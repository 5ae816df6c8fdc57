Mealhada-SPMV integration notes
===============================

Mealhada-SPMV is delivered as a flat hard block, mealhada_spmv, for the 64 slices of the
sparse-solver accelerator. This note gives what the top level needs to place, connect, time and
power it. Ports and registers are specified in the interface description, and the behaviour in the
specification.

The block comes in two speed grades with one abstract: the 900 MHz grade (clk at 1.111 ns, the
default build) and the 1.0 GHz grade (clk at 1.000 ns). Outline, pins, layers, supply pins, free M7
tracks, ports, registers, modes and port budgets are the same, and each grade's LEF equals release
1.1's abstract (tests/own/lef_compare.py). Each grade also comes as the ECO'd block nonfinite, which
adds STATUS bit 6. The sections up to "The 1.0 GHz grade" are the 900 MHz grade's. That section
gives what differs for the faster one: clocks, port slacks, scan_en, power, IR drop and the Liberty
view's error. Both grades' views are built by ``make views`` into their own folders
(build/flow/views and build/flow-1000/views).

Every figure of the 900 MHz grade below comes from run 21, and every figure of the 1.0 GHz grade
from run 20 (runs/19_scan_en_hold.rst). Each run laid its grade out from an empty build folder at
commit f8e24c0, and the ECO nonfinite was then applied to each new base. Run 21's ECO stage ran
again at commit 07e3bba, which also mends slew on the extracted wires, and that stage rebuilt run
20's base byte for byte. These layouts replace those
of releases 1.1 to 1.3, because mode shift now also times scan_en against pclk, which gives the pclk
scan chain and the register file's clock gate a hold check and repair. Each figure names its source:
sign-off (``signoff run``) on that build, through its report.json, or OpenSTA on the views that
``make views`` built in it, as read by tests/own/views_readback.sh. Each topic keeps its figures in
one table so that they can be updated in place.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value (run 21)
   * - Die
     - 191.808 x 137.160 um, long side east to west, origin at the south-west corner (LEF
       FOREIGN 0 0, GDS top cell mealhada_spmv with its boundary on 235/0 at the die)
   * - Core
     - 187.488 x 132.840 um, 2.16 um inside the die on every side
   * - Orientation
     - R0, for which the pin sides below hold. MX moves the south pins to the north edge, and MY
       swaps the west and east edges.

Pins
----

Signal pins are 0.024 um wide at the die edge: M4 on the west and east edges, M5 on the south
edge. Positions are pin centres along the edge, from the origin, in run 21's abstract.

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
     - In the abstract (run 21)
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

clk (1.111 ns in func, 10 ns in shift) and pclk (10 ns) are asynchronous. The port budgets count
from the mean arrival of each clock at the block's registers. For the block's registers to see the
clock when the neighbouring registers do, the top-level tree must reach the block's clock pin
earlier than its own registers by the insertion delay below. Sign-off measures the arrival with the
SDC's driving cell (BUFx4) on the clock pin. The insertion delay from the pin itself, with no
driver, comes from the netlist with the SPEF.

.. list-table::
   :header-rows: 1

   * - Figure (run 21)
     - SS
     - TT
     - FF
     - Source
   * - clk, mean arrival with BUFx4 on the pin
     - 266.8 ps
     - 197.0 ps
     - 158.1 ps
     - signoff clock_arrival
   * - pclk, mean arrival with BUFx4 on the pin
     - 135.5 ps
     - 98.2 ps
     - 77.5 ps
     - signoff clock_arrival
   * - clk, insertion delay from the pin
     - 239.3 ps
     - 181.8 ps
     - 148.7 ps
     - views read-back
   * - pclk, insertion delay from the pin
     - 122.8 ps
     - 90.2 ps
     - 71.9 ps
     - views read-back

Sign-off also gives a clock skew of 65.6 ps, a skew across the clk port registers of 47.3 ps at SS
in mode func (limit 55.6 ps, with the latest, u_xload.xw_data[216], at 314.1 ps against the mean of
266.8 ps) and 47.6 ps in mode shift (limit 500 ps), and a worst clock slew of 20.0 ps at TT (limit
60 ps).

Port budgets and slack
----------------------

The budget is the time that the statement of work gives to the logic outside the block, as input or
output delay against the mean arrival. The minimum delay is 0 on every port. The slack columns are
the worst of the paths from an interface's inputs or to its outputs in mode func, timed by OpenSTA
with the func.sdc view on run 21's final netlist and SPEF and the kit's Liberty (views read-back).
On the whole design the view gives sign-off's figures for setup at SS (+62.7 ps), hold at SS
(+26.5 ps) and hold at FF (+10.1 ps). Setup at FF reads +296.7 ps here and +301.9 ps in sign-off.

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
     - +156.5
     - +299.3
     - +60.6
     - +21.4
   * - s_mat_tready
     - clk
     - 610 ps
     - +170.2
     - +312.3
     - +178.1
     - +87.5
   * - s_x inputs
     - clk
     - 500 ps
     - +94.8
     - +296.7
     - +82.1
     - +21.0
   * - s_x_tready
     - clk
     - 500 ps
     - +136.3
     - +337.4
     - +179.0
     - +85.5
   * - m_res outputs
     - clk
     - 440 ps
     - +206.5
     - +426.2
     - +93.3
     - +43.4
   * - m_res_tready
     - clk
     - 440 ps
     - +165.4
     - +385.3
     - +68.3
     - +29.7
   * - APB inputs
     - pclk
     - 4 ns
     - +1577.9
     - +1763.2
     - +56.2
     - +20.7
   * - APB outputs
     - pclk
     - 4 ns
     - +1577.9
     - +1763.2
     - +66.5
     - +30.4
   * - scan_in
     - clk, pclk
     - none in func (4 ns in shift)
     - +599.4
     - +819.7
     - +30.4
     - +30.1
   * - scan_out
     - clk, pclk
     - none in func (4 ns in shift)
     - +798.3
     - +946.2
     - +121.2
     - +55.6
   * - rst_n, presetn
     - clk, pclk
     - asynchronous
     - +950.7
     - +1031.3
     - none
     - none

s_apb_prdata and s_apb_pslverr are combinational from s_apb_paddr, and s_apb_pready from s_apb_psel
and s_apb_penable, so the worst APB path runs through the block from input to output inside both
4 ns budgets. In mode func the scan ports carry no data, and only their wires to the first flop and
from the last flop of each chain are bounded (1,111 ps). The thinnest hold at the inputs is on the
APB inputs at FF (+20.7 ps), with the s_x and s_mat inputs close behind (+21.0 and +21.4 ps), and
scan_in has +30.4 ps at SS and +30.1 ps at FF.

The SDC views give each port delay against the clock pin of the register nearest the mean arrival at
SS, which in run 21 is u_mat_in.entry_data[1][255] for clk and u_apb.stalls[21] for pclk. At FF that
register need not arrive at the mean, so input holds at FF can read slightly differently in the
views than in the flow's own constraints, which place the budget at each corner's mean. The size of
that offset for single endpoints was not measured on runs 20 and 21. In run 12, whose register
(u_gather.iss_same_bank[3][7]) arrived 1.3 ps after the mean at FF, s_mat_tdata[150] had +11.1 ps of
hold at FF under the flow's constraints (tests/own/measure_endpoints.tcl) against +13.6 ps in the
view.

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
the tester drives rst_n and presetn directly, since scan_mode bypasses the reset synchronizers.
Every scan port has 40% of the 10 ns shift period (4 ns) outside the block in each direction.

Eight chains run from scan_in[i] to scan_out[i]. The flops are SDFHx1, which have only an inverted
output, so a chain with an odd number of flops inverts the pattern (parity 1). The flow writes each
chain's length and parity to scan_chains.txt in its build folder.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops (run 21)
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

Mode shift times scan_en against clk with a maximum input delay of 4 ns (40% of the shift period)
and a minimum of 0, as for the other scan ports. A second minimum of 0, against pclk, adds no setup
path but gives the endpoints on pclk (the 58 flops of chain 7 and the register file's clock gate) a
hold check at pclk's edge. Setup to those endpoints is bounded from the clk reference by one shift
period (10 ns). The top level must therefore drive scan_en within the same 4 ns as the other scan
ports against clk, and change it no sooner than 0 ns after the edge of either clock at the block.
The slack of scan_en to each clock's endpoints comes from the views read-back with the shift.sdc
view.

.. list-table::
   :header-rows: 1

   * - scan_en in mode shift (run 21)
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - to clk endpoints (chains 0 to 6 and the clk clock gates)
     - +3884.5
     - +4535.5
     - +100.7
     - +41.9
   * - to pclk endpoints (chain 7 and the register file's clock gate)
     - +5403.6
     - +5646.9
     - +48.3
     - +18.1

Power and IR drop
-----------------

The SRAM figures rest on the kit's abstract and typical-only views of fakeram7_256x32, so power and
drop are estimates.

.. list-table::
   :header-rows: 1

   * - Figure (run 21, signoff power and ir)
     - Value
   * - Power on the workload run, TT
     - 64.7 mW, of which 40.6 mW in the SRAMs, 7.6 mW in the clock network and 1.36 mW leakage
   * - Static IR drop, 1.5 mW in each SRAM, fed over the M9 pins
     - 1.11% (7.8 mV) on VDD, 1.22% (8.5 mV) on VSS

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
scan_mode held at 0 (run 21: pass). It serves for functional gate-level simulation and top-level
equivalence, not for timing, since the SPEF belongs to the final netlist.

The kit has one set of extraction rules, with a single process corner, so one SPEF serves every
corner. Sign-off extracts with the same rules and via resistances, and its SPEF of run 21 is the
same file apart from the date line (compared at SS, TT and FF). The Liberty corners differ in their
cells only.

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
       warning, the slack of each interface (the table above), and in shift scan_en has setup and
       hold paths to the endpoints of each clock

Every view has the same 652 signal pins. On run 21's views the script passes, with the figures in
the tables of this note. A truncated LEF fails the LEF read (a parser error) and the GDS checks (no
obstruction or pin covers the layout's M7 and M9 shapes). A SPEF without one net's parasitics fails
the annotation check.

The Liberty abstract is measured against the final netlist with the SPEF, interface by interface,
under the same constraints (the timing model's SDC, and in the wrapper zero port delays against
clocks of zero latency at the block's pins). Each figure is against the edge of the interface's
clock at the block's pin: the latest and earliest arrival at the interface's outputs, and the latest
and earliest arrival at its inputs that still meets setup and hold. Paths from inputs straight to
outputs (the APB's pslverr) are set aside. The error is positive where the abstract is optimistic,
that is an output earlier for setup or later for hold, or an input window wider, than the netlist
gives. Figures of run 21's views (MODEL lines of the read-back).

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
     - 524.5 / 551.7
     - +27.2
     - 382.2 / 402.3
     - +20.1
     - 301.7 / 317.7
     - +16.0
   * - s_mat, earliest output arrival (hold at the top)
     - 521.6 / 408.0
     - +113.6
     - 379.2 / 300.7
     - +78.5
     - 297.5 / 238.3
     - +59.2
   * - s_mat, latest input arrival that meets setup
     - 1059.2 / 1036.1
     - +23.1
     - 1082.1 / 1065.0
     - +17.1
     - 1092.6 / 1078.8
     - +13.8
   * - s_mat, earliest input arrival that meets hold
     - 146.2 / 166.1
     - +19.9
     - 122.9 / 137.5
     - +14.6
     - 110.9 / 124.0
     - +13.1
   * - s_x, latest output arrival (setup at the top)
     - 661.4 / 695.6
     - +34.2
     - 484.8 / 510.1
     - +25.3
     - 382.4 / 402.5
     - +20.1
   * - s_x, earliest output arrival (hold at the top)
     - 661.0 / 408.9
     - +252.1
     - 473.1 / 299.5
     - +173.6
     - 367.9 / 236.3
     - +131.6
   * - s_x, latest input arrival that meets setup
     - 897.3 / 866.6
     - +30.7
     - 955.1 / 932.1
     - +23.0
     - 985.3 / 966.8
     - +18.5
   * - s_x, earliest input arrival that meets hold
     - 125.1 / 146.8
     - +21.7
     - 114.1 / 130.5
     - +16.4
     - 112.4 / 126.1
     - +13.7
   * - m_res, latest output arrival (setup at the top)
     - 652.1 / 685.3
     - +33.2
     - 461.1 / 484.7
     - +23.6
     - 355.4 / 373.8
     - +18.4
   * - m_res, earliest output arrival (hold at the top)
     - 354.4 / 323.1
     - +31.3
     - 264.3 / 241.7
     - +22.6
     - 211.5 / 194.3
     - +17.2
   * - m_res, latest input arrival that meets setup
     - 908.5 / 878.6
     - +29.9
     - 976.5 / 954.8
     - +21.7
     - 1013.1 / 996.1
     - +17.0
   * - m_res, earliest input arrival that meets hold
     - 144.9 / 161.9
     - +17.0
     - 119.8 / 132.5
     - +12.7
     - 106.7 / 117.0
     - +10.3
   * - APB, latest output arrival (setup at the top)
     - 454.1 / 477.4
     - +23.3
     - 322.0 / 338.6
     - +16.6
     - 245.8 / 258.6
     - +12.8
   * - APB, earliest output arrival (hold at the top)
     - 252.5 / 224.6
     - +27.9
     - 178.9 / 159.9
     - +19.0
     - 137.1 / 123.3
     - +13.8
   * - APB, latest input arrival that meets setup
     - 9139.6 / 9087.2
     - +52.4
     - 9389.0 / 9352.0
     - +37.0
     - 9526.5 / 9498.1
     - +28.4
   * - APB, earliest input arrival that meets hold
     - 50.5 / 61.6
     - +11.1
     - 44.7 / 52.6
     - +7.9
     - 41.5 / 47.6
     - +6.1

Every figure of the abstract is optimistic. The earliest output arrivals of s_mat_tready and
s_x_tready are the largest errors (113.6 and 252.1 ps at SS), because each of those outputs is the
AND of a flop and the synchronized reset, while the model keeps only the late clock-to-output. The
other errors, 6.1 to 52.4 ps, are mostly the on-chip variation that the model leaves out (5% on each
side of the block's clock tree and paths). Top-level sign-off must therefore use the netlist with
the SPEF.

The 1.0 GHz grade
-----------------

The 1.0 GHz grade is the same block timed and built at clk 1.000 ns (``make ... GRADE=1000``,
sign-off name mealhada_spmv-1000). Its figures below come from run 20 and name their source as
above: sign-off of that build, or tests/own/views_readback.sh on the views that ``make GRADE=1000
views`` built in it (build/flow-1000/views). Everything that this note gives above and does not
repeat here holds for it unchanged: outline, pins and their positions, layers, the free M7 tracks,
supply pins, resets, test modes, chain lengths (runs 20 and 21 alike: 1,411 or 1,410 clk flops in
chains 0 to 6, 58 pclk flops in chain 7) and port budgets in picoseconds from the mean arrival. Only
clk's period in mode func changes: 1.000 ns, and 1,000 ps for every bound that the 900 MHz grade
sets to one period (the crossings, the asynchronous resets, the wires to and from the chain ends).
The SDC views of the grade give these values resolved, and none of its views holds a 1,111 ps bound.

Its LEF equals the 900 MHz grade's in outline, class, every pin's layers and shapes and every
layer's obstructions (tests/own/lef_compare.py against release 1.1's abstract, LEF_COMPARE PASS on
run 20), so either grade drops into the same place of the slice.

.. list-table::
   :header-rows: 1

   * - Figure (run 20)
     - SS
     - TT
     - FF
     - Source
   * - clk, mean arrival with BUFx4 on the pin
     - 264.2 ps
     - 194.8 ps
     - 156.2 ps
     - signoff clock_arrival
   * - pclk, mean arrival with BUFx4 on the pin
     - 135.2 ps
     - 98.0 ps
     - 77.4 ps
     - signoff clock_arrival
   * - clk, insertion delay from the pin
     - 236.9 ps
     - 179.8 ps
     - 146.9 ps
     - views read-back
   * - pclk, insertion delay from the pin
     - 122.9 ps
     - 90.2 ps
     - 71.9 ps
     - views read-back

Against the 900 MHz grade (run 21: clk 266.8 / 197.0 / 158.1 ps, insertion 239.3 / 181.8 / 148.7 ps)
the tree's arrivals differ by at most 2.6 ps.

Sign-off gives a clock skew of 74.1 ps, a port skew of 32.5 ps at SS in mode func (limit 50.0 ps, 5%
of 1.000 ns, with the latest, u_mat_in.entry_data[0][178], at 296.7 ps) and 42.1 ps in mode shift,
and a worst clock slew of 21.8 ps at TT (limit 60 ps). The 900 MHz grade has 47.3 ps against
55.6 ps.

Port slack in mode func, the worst path of each interface, timed by OpenSTA with the grade's
func.sdc view on its final netlist and SPEF (views read-back, run 20), with the budgets of the table
above.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Setup SS, 900 MHz grade (run 21)
   * - s_mat inputs
     - +24.4
     - +178.3
     - +75.8
     - +26.7
     - +156.5
   * - s_mat_tready
     - +97.1
     - +228.0
     - +169.3
     - +83.5
     - +170.2
   * - s_x inputs
     - +61.9
     - +238.3
     - +97.6
     - +30.4
     - +94.8
   * - s_x_tready
     - +132.7
     - +295.5
     - +241.6
     - +121.5
     - +136.3
   * - m_res outputs
     - +102.8
     - +303.3
     - +95.0
     - +45.8
     - +206.5
   * - m_res_tready
     - +59.0
     - +278.1
     - +68.2
     - +27.2
     - +165.4
   * - APB inputs
     - +1575.5
     - +1757.0
     - +54.4
     - +20.4
     - +1577.9
   * - APB outputs
     - +1575.5
     - +1757.0
     - +73.0
     - +33.9
     - +1577.9
   * - scan_in
     - +462.5
     - +705.0
     - +33.3
     - +27.4
     - +599.4
   * - scan_out
     - +662.7
     - +812.4
     - +121.7
     - +55.8
     - +798.3
   * - rst_n, presetn
     - +856.0
     - +924.7
     - none
     - none
     - +950.7

scan_en in mode shift has the budget of the 900 MHz grade (4 ns against clk, no change sooner than
0 ns after either clock's edge). Its slack to each clock's endpoints (views read-back, shift.sdc
view of the grade):

.. list-table::
   :header-rows: 1

   * - scan_en in mode shift (run 20)
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - to clk endpoints (chains 0 to 6 and the clk clock gates)
     - +3791.2
     - +4434.0
     - +64.6
     - +35.8
   * - to pclk endpoints (chain 7 and the register file's clock gate)
     - +5421.3
     - +5658.1
     - +71.1
     - +29.0

.. list-table::
   :header-rows: 1

   * - Power and IR drop (run 20, signoff power and ir)
     - Value
   * - Power on the workload run at 1.000 ns, TT
     - 70.3 mW, of which 43.3 mW in the SRAMs, 8.6 mW in the clock network and 1.36 mW leakage
       (900 MHz grade, run 21: 64.7, 40.6, 7.6 and 1.36 mW)
   * - Static IR drop, 1.5 mW in each SRAM, fed over the M9 pins
     - 1.11% (7.8 mV) on VDD, 1.06% (7.4 mV) on VSS (900 MHz grade, run 21: 1.11% on VDD and 1.22%
       on VSS)

The Liberty views of the grade are planning views like the 900 MHz grade's, with the same two
faults. Their error against the netlist with the SPEF, per interface and corner (MODEL lines of the
read-back, run 20, positive where the abstract is optimistic):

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
     - 485.8 / 510.6
     - +24.8
     - 351.9 / 370.0
     - +18.1
     - 275.2 / 289.5
     - +14.3
   * - s_mat, earliest output arrival (hold at the top)
     - 483.6 / 397.4
     - +86.2
     - 348.2 / 293.7
     - +54.5
     - 271.3 / 233.4
     - +37.9
   * - s_mat, latest input arrival that meets setup
     - 925.0 / 900.9
     - +24.1
     - 955.1 / 937.3
     - +17.8
     - 970.5 / 956.3
     - +14.2
   * - s_mat, earliest input arrival that meets hold
     - 129.8 / 148.5
     - +18.7
     - 110.2 / 124.8
     - +14.6
     - 104.0 / 117.1
     - +13.1
   * - s_x, latest output arrival (setup at the top)
     - 556.0 / 585.1
     - +29.1
     - 403.3 / 424.6
     - +21.3
     - 315.0 / 332.0
     - +17.0
   * - s_x, earliest output arrival (hold at the top)
     - 546.7 / 469.8
     - +76.9
     - 391.6 / 344.6
     - +47.0
     - 303.9 / 271.4
     - +32.5
   * - s_x, latest input arrival that meets setup
     - 857.5 / 830.2
     - +27.3
     - 900.1 / 879.9
     - +20.2
     - 923.2 / 907.0
     - +16.2
   * - s_x, earliest input arrival that meets hold
     - 107.7 / 128.5
     - +20.8
     - 101.0 / 117.5
     - +16.5
     - 101.2 / 114.2
     - +13.0
   * - m_res, latest output arrival (setup at the top)
     - 642.3 / 675.0
     - +32.7
     - 462.5 / 486.2
     - +23.7
     - 365.4 / 384.2
     - +18.8
   * - m_res, earliest output arrival (hold at the top)
     - 354.9 / 323.1
     - +31.8
     - 265.7 / 242.6
     - +23.1
     - 213.4 / 195.7
     - +17.7
   * - m_res, latest input arrival that meets setup
     - 797.1 / 767.0
     - +30.1
     - 866.4 / 844.6
     - +21.8
     - 903.7 / 886.5
     - +17.2
   * - m_res, earliest input arrival that meets hold
     - 140.8 / 158.2
     - +17.4
     - 118.3 / 131.4
     - +13.1
     - 107.0 / 117.6
     - +10.6
   * - APB, latest output arrival (setup at the top)
     - 460.0 / 483.3
     - +23.3
     - 325.4 / 342.0
     - +16.6
     - 248.0 / 260.8
     - +12.8
   * - APB, earliest output arrival (hold at the top)
     - 251.8 / 223.0
     - +28.8
     - 178.4 / 158.9
     - +19.5
     - 136.8 / 122.5
     - +14.3
   * - APB, latest input arrival that meets setup
     - 9137.4 / 9085.0
     - +52.4
     - 9388.2 / 9351.2
     - +37.0
     - 9526.8 / 9498.4
     - +28.4
   * - APB, earliest input arrival that meets hold
     - 53.0 / 63.9
     - +10.9
     - 45.5 / 53.2
     - +7.7
     - 42.3 / 48.3
     - +6.0

Every figure is optimistic, by 6.0 to 86.2 ps. The largest errors are again the earliest arrivals at
s_mat_tready and s_x_tready at SS (86.2 and 76.9 ps), and the others are 6.0 to 52.4 ps. Top-level
sign-off of the grade must use its netlist with its SPEF.

Release 1.3: the ECO nonfinite
------------------------------

Release 1.3 adds STATUS bit 6, nonfinite, to both grades as a functional ECO on each grade's base
block (the interface description gives the bit, the specification its behaviour). The ECO'd blocks
are mealhada_spmv-nonfinite and mealhada_spmv-1000-nonfinite, and ``make eco_views`` builds their
views into build/flow/nonfinite/views and build/flow-1000/nonfinite/views, with the same file names
as the bases' views. Their figures below come from the ECO applied to the base of run 21 (900 MHz)
and of run 20 (1.0 GHz), with the sources named as above (sign-off of the ECO'd build, or
tests/own/views_readback.sh on its views).

What stays: outline, pins and their shapes, layers, supply pins, the free M7 tracks, every port, the
modes, the port budgets and every figure of the base that this section does not list. Sign-off's
frozen check found no change of ports, placement, pins, pin order, outline, M8 or M9 against each
grade's base, and tests/own/lef_compare.py found each ECO'd LEF equal to release 1.1's abstract, so
an ECO'd block drops into the base's place unchanged. The ECO adds 19 cells in each grade and moves
or removes no cell of the base (sign-off goals cells_added, cells_moved and cells_removed). 110 and
120 nets are rerouted at 900 MHz and 1.0 GHz.

What changes for the top level:

- STATUS bit 6 reads the nonfinite bit (W1C). Software that wrote 0 to bits 1 to 6 of STATUS is
  unaffected, and software that writes 1 to bit 6 of STATUS now clears it.
- Four more scan flops. In both grades chain 0 grows from 1,411 to 1,413 flops (parity 1, as
  before), chain 4 from 1,411 to 1,412 (parity 0, was 1) and chain 7, the pclk chain, from 58 to 59
  (parity 1, was 0), and the other chains are unchanged. scan_chains.txt in the ECO's folder gives
  each chain's order, and test patterns must be generated again from the ECO'd netlist.
- The hand-off SDC of each mode names as its -reference_pin the clock pin of the register nearest
  the tree's mean arrival. With four more flops on the clock nets of their neighbours, that register
  changed for clk (at 900 MHz from u_mat_in.entry_data[1][255] to g_lane[6].u_lane.fifo_sum[4][25],
  at 1.0 GHz from u_gather.op_x[184] to g_lane[7].u_lane.fifo_sum[1][5]), and pclk's stayed. Each
  clk interface's slack therefore moves against the base's views, in either direction, by up to
  9.8 ps at 900 MHz and 10.7 ps at 1.0 GHz. Use the ECO'd block's SDC views with its netlist and
  SPEF.
- The APB inputs' hold slack falls (at 900 MHz from +56.2 to +41.8 ps at SS and from +20.7 to
  +15.8 ps at FF, at 1.0 GHz from +54.4 to +41.0 ps at SS and from +20.4 to +15.2 ps at FF). The
  read-back gives the worst slack of an interface, not its path. The ECO's new APB input path is
  s_apb_pwdata[6] into the new status flop, which the ECO script delays with one BUFx2 for hold, and
  it is the likely one here (not traced in these runs).

Port slack in mode func, the worst path of each interface, timed by OpenSTA with the ECO'd grade's
func.sdc view on its final netlist and SPEF (views read-back), the base's figure in brackets from
the same read-back on the base of the same run, and scan_en in mode shift to each clock's endpoints
likewise. Printed by ``python3 eco/nonfinite/handoff_tables.py GRADE BASE_FLOW ECO_FLOW`` in each
run's checkout and pasted in.

The 900 MHz grade (run 21):

Port slack in mode func, ECO (base), ps, grade 900:

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - s_mat inputs
     - +154.0 (+156.5)
     - +304.7 (+299.3)
     - +59.4 (+60.6)
     - +15.1 (+21.4)
   * - s_mat_tready
     - +171.8 (+170.2)
     - +306.1 (+312.3)
     - +179.6 (+178.1)
     - +94.1 (+87.5)
   * - s_x inputs
     - +92.2 (+94.8)
     - +302.1 (+296.7)
     - +80.9 (+82.1)
     - +14.7 (+21.0)
   * - s_x_tready
     - +137.9 (+136.3)
     - +331.3 (+337.4)
     - +180.5 (+179.0)
     - +92.1 (+85.5)
   * - m_res outputs
     - +209.2 (+206.5)
     - +420.6 (+426.2)
     - +99.8 (+93.3)
     - +53.2 (+43.4)
   * - m_res_tready
     - +163.3 (+165.4)
     - +391.3 (+385.3)
     - +66.1 (+68.3)
     - +22.4 (+29.7)
   * - APB inputs
     - +1577.8 (+1577.9)
     - +1763.1 (+1763.2)
     - +41.8 (+56.2)
     - +15.8 (+20.7)
   * - APB outputs
     - +1577.8 (+1577.9)
     - +1763.1 (+1763.2)
     - +66.5 (+66.5)
     - +30.4 (+30.4)
   * - scan_in
     - +597.7 (+599.4)
     - +825.7 (+819.7)
     - +28.3 (+30.4)
     - +22.8 (+30.1)
   * - scan_out
     - +799.4 (+798.3)
     - +947.1 (+946.2)
     - +121.2 (+121.2)
     - +55.8 (+55.6)
   * - rst_n, presetn
     - +950.9 (+950.7)
     - +1031.3 (+1031.3)
     - none (none)
     - none (none)

.. list-table::
   :header-rows: 1

   * - Port
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - scan_en to clk endpoints, mode shift
     - +3881.4 (+3884.5)
     - +4541.2 (+4535.5)
     - +99.0 (+100.7)
     - +35.2 (+41.9)
   * - scan_en to pclk endpoints, mode shift
     - +5400.9 (+5403.6)
     - +5652.3 (+5646.9)
     - +48.3 (+48.3)
     - +17.9 (+18.1)

.. list-table::
   :header-rows: 1

   * - Sign-off figure, grade 900
     - ECO
     - Base
   * - Setup slack, func, SS (ps)
     - 71.820
     - 62.677
   * - Hold slack, worst corner (ps)
     - 9.318
     - 10.095
   * - Power on the workload at TT (mW)
     - 64.6861
     - 64.6817
   * - Cell area (um2)
     - 8892.82
     - 8890.07
   * - Wire length (um)
     - 357444
     - 357197

At 900 MHz the clk port skew is 46.5 ps (func, SS, base 47.3 ps, limit 55.6 ps), the mean arrival
266.5 ps against 266.8 ps, the worst clock slew at TT 20.0 ps in both, and the IR drop 1.11% on VDD
and 1.22% on VSS in both (signoff clocks and ir, run 21).

The 1.0 GHz grade (run 20):

Port slack in mode func, ECO (base), ps, grade 1000:

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - s_mat inputs
     - +21.8 (+24.4)
     - +184.4 (+178.3)
     - +72.8 (+75.8)
     - +19.0 (+26.7)
   * - s_mat_tready
     - +99.7 (+97.1)
     - +222.0 (+228.0)
     - +172.2 (+169.3)
     - +91.3 (+83.5)
   * - s_x inputs
     - +59.3 (+61.9)
     - +244.3 (+238.3)
     - +94.7 (+97.6)
     - +22.6 (+30.4)
   * - s_x_tready
     - +135.3 (+132.7)
     - +289.4 (+295.5)
     - +244.6 (+241.6)
     - +129.3 (+121.5)
   * - m_res outputs
     - +105.2 (+102.8)
     - +297.1 (+303.3)
     - +102.9 (+95.0)
     - +56.5 (+45.8)
   * - m_res_tready
     - +56.5 (+59.0)
     - +284.3 (+278.1)
     - +65.1 (+68.2)
     - +19.4 (+27.2)
   * - APB inputs
     - +1575.8 (+1575.5)
     - +1757.2 (+1757.0)
     - +41.0 (+54.4)
     - +15.2 (+20.4)
   * - APB outputs
     - +1575.8 (+1575.5)
     - +1757.2 (+1757.0)
     - +73.0 (+73.0)
     - +33.9 (+33.9)
   * - scan_in
     - +459.9 (+462.5)
     - +711.1 (+705.0)
     - +30.2 (+33.3)
     - +19.6 (+27.4)
   * - scan_out
     - +662.7 (+662.7)
     - +812.4 (+812.4)
     - +123.2 (+121.7)
     - +56.5 (+55.8)
   * - rst_n, presetn
     - +856.0 (+856.0)
     - +924.8 (+924.7)
     - none (none)
     - none (none)

.. list-table::
   :header-rows: 1

   * - Port
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - scan_en to clk endpoints, mode shift
     - +3789.7 (+3791.2)
     - +4442.8 (+4434.0)
     - +61.6 (+64.6)
     - +27.7 (+35.8)
   * - scan_en to pclk endpoints, mode shift
     - +5419.1 (+5421.3)
     - +5665.3 (+5658.1)
     - +71.5 (+71.1)
     - +29.3 (+29.0)

.. list-table::
   :header-rows: 1

   * - Sign-off figure, grade 1000
     - ECO
     - Base
   * - Setup slack, func, SS (ps)
     - 21.845
     - 7.229
   * - Hold slack, worst corner (ps)
     - 11.067
     - 10.577
   * - Power on the workload at TT (mW)
     - 70.2701
     - 70.2651
   * - Cell area (um2)
     - 8947.79
     - 8945.03
   * - Wire length (um)
     - 359937
     - 359685

At 1.0 GHz the clk port skew is 32.7 ps (func, SS, base 32.5 ps, limit 50.0 ps), the mean arrival
264.0 ps against 264.2 ps, the worst clock slew at TT 21.8 ps in both, and the IR drop 1.11% on VDD
and 1.06% on VSS in both (signoff clocks and ir, run 20).

What sign-off left out
----------------------

- drc judged 56 of the 280 windows of each grade's layout in its sign-off run (runs 20 and 21), and
  the other 224 windows of each were not judged. The markers in the 15 rules that stock blocks break
  are not judged.
- For the ECO'd blocks, drc judged 56 of the 280 windows in each sign-off run, with no judged
  marker. The further draws that cover every window the ECO touched (eco/nonfinite/drc_draws.sh)
  have not been run on these builds.
- SRAM timing comes from the kit's typical view at every corner, derated by 10% instead of 5%, so
  every path through an SRAM has an estimated slack.
- SRAM power and the IR drop rest on the macro's abstract, so they are estimates.

Open items
----------

- drc has judged 56 of the 280 windows of each layout, base and ECO'd (runs 20 and 21), and the
  windows that the ECO touched are not all known to be judged.
- The 1.0 GHz grade meets setup at SS by 7.2 ps (in the FP adder of a lane,
  g_lane[3].u_lane.u_fadd.add1_shift[0] into g_lane[3].u_lane.u_fadd.add2_sum[26]) and hold at FF by
  10.6 ps. Its port skew is 32.5 ps against a limit of 50.0 ps.
- The Liberty view is a planning view, optimistic in every measured figure (see the read-back
  comparison). Time the block at top-level sign-off with the netlist and the SPEF.
- The latest clk port registers are in the input columns: u_xload.xw_data[216] 47.3 ps after the
  mean at SS in the 900 MHz grade (limit 55.6 ps) and u_mat_in.entry_data[0][178] 32.5 ps after it
  in the 1.0 GHz grade (limit 50.0 ps). They set the port skew. About 2,250 and 2,400 hold buffers
  sit on the paths from the s_mat and s_x inputs in the two grades' netlists.
