Run 02: placement with the flow's own ABC script
================================================

Synthesis with the ABC script of run 01's fix (commit 1b2a64f) gave 50,773 cells, 0.8% more than
before, in 102 s. The same floorplan, power grid and placement (`make place`, 4 threads, 875 s,
1.66 GB) then met setup and hold at the slow corner with ideal clocks, scan flops, clock gates, 5%
derates and 35 ps of uncertainty::

    worst slack max 27.9
    tns max 0.0
    worst slack min 11.9
    Design area 11606 um^2 47% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - Worst setup slack
     - -270.2 ps
     - +27.9 ps
   * - Total negative slack
     - -12,519 ps
     - 0
   * - Worst hold slack
     - +13.3 ps
     - +11.9 ps
   * - Cell area after placement
     - 11,778 um2
     - 11,606 um2
   * - Cells in detailed placement
     - 55,505 (with taps)
     - 53,142

The worst paths are now the multiplier's second stage (g_lane[6].u_lane.u_fmul.mul1_product[7] to
g_lane[6].u_lane.product[4], +27.9 ps). The clock tree is not built yet, so the slack does not
include skew. Timing at placement is within the goal of -55 ps, and the design goes on to the clock
tree and routing.
