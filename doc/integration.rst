Mealhada-SPMV integration notes
===============================

Mealhada-SPMV is delivered as a flat hard block, mealhada_spmv, for the 64 slices of the sparse-solver
accelerator. This note gives what the top level needs to place, connect, time and power it. Ports and
registers are specified in the interface description, and the behaviour in the specification.

Views
-----

``make views`` builds every view from the final database into build/flow/views/. Run 06 built all
of them (runs/08_routed_signoff.rst), each Liberty corner in about two and a half minutes.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - mealhada_spmv.gds
     - streamed with the ASAP7 platform's layer map, standard cells kept as instances; the ten
       fakeram7_256x32 macros are black boxes, as the kit ships no layout for them
   * - Abstract
     - mealhada_spmv.lef
     - pins on M4 and M5, supply pins VDD and VSS on M9, obstructions up to M7
   * - Timing
     - mealhada_spmv_slow.lib, _typical.lib, _fast.lib
     - written one corner per session from the functional SDC without its driving cell, so the model
       does not count the port driver into every arc
   * - Netlist
     - mealhada_spmv.v
     - the final netlist with its scan chains and clock tree
   * - Parasitics
     - mealhada_spmv.spef
     - extracted from the final layout with the kit's rules
   * - Constraints
     - func.sdc, shift.sdc
     - the block's own constraints by mode, in ps and fF

Placement and edges
-------------------

The outline is 191.808 x 137.160 um (die), with the long side east to west. The matrix and x-load streams enter on the west edge, where the HBM controller's
channel arrives. The result stream leaves on the east edge, toward the neighbouring ring stop. APB,
clk, pclk, rst_n, presetn and the scan ports are on the south edge near the middle.

Every third M7 track is left free across the whole block, and the block puts a routing obstruction
on each of them, so the top level can run its HBM return buses straight over the slice. The rest of
M7 carries the block's own signals and single-track power stubs. M8 and M9 carry power. The block's
VDD and VSS pins are M9 straps, 1.6 um wide at a 10.8 um pitch, and the top level's M9 grid or bumps
must land on them.

Clocks, resets and timing budgets
---------------------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside the block
   * - s_mat_*
     - clk
     - 610 ps of input and output delay
   * - s_x_*
     - clk
     - 500 ps
   * - m_res_*
     - clk
     - 440 ps
   * - s_apb_*
     - pclk
     - 4 ns
   * - scan ports
     - clk, pclk
     - 40% of the 10 ns shift period

The budgets count from the mean arrival of the block's clock at its port registers, so the top
level's clock tree must bring clk to the block's clk pin with the latency that the timing view gives.
In run 06 that arrival is 264 ps at SS, 195 ps at TT and 156 ps at FF for clk, and 135, 98 and
77 ps for pclk (sign-off's clock_arrival figures).
pclk is asynchronous to clk. rst_n and presetn are asynchronous and enter reset synchronizers. Each
must stay low for at least 40 ns, and a reset of one clock alone is safe (see the specification).

Scan
----

Eight chains run from scan_in[i] to scan_out[i]. Chains 0 to 6 hold clk flops and chain 7 the pclk
flops. In mode shift, scan_en and scan_mode are 1 and both clocks run at 100 MHz. The flops are
SDFHx1, which have only an inverted output, so a chain with an odd number of flops inverts the
pattern. The flow writes each chain's length and parity to build/flow/scan_chains.txt.

Power
-----

The static IR drop limit of 3% per rail is the block's share. A top level that adds its own drop
must take it from its own budget, since the drops add. runs/signoff.csv gives the power on the
workload run and the block's drop with 1.5 mW in each SRAM, fed over the block's M9 pins. The SRAM
figures rest on the kit's abstract and typical-only views, so power and drop are estimates.
