Run 01: placement with ripple-carry adders
==========================================

The first placement of the full design (RTL as of about 17:05, synthesis with ABC's default script at
`-D 1111`, `make place` with 8 threads, 1,169 s, 1.65 GB) missed setup at the slow corner with ideal
clocks::

    worst slack max -270.2
    tns max -12519.4
    worst slack min 13.3
    Design area 11778 um^2 48% utilization.

Every failing path was in a lane. The worst ran from an operand register into the multiplier's first
stage, and the next group through the adder's second stage:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - g_lane[5].u_lane.op_value[2]
     - g_lane[5].u_lane.u_fmul.mul1_product[30]
     - -270.2
   * - g_lane[1].u_lane.op_x[4]
     - g_lane[1].u_lane.u_fmul.mul1_product[30]
     - -254.7
   * - g_lane[3].u_lane.u_fadd.add1_shift[0]
     - g_lane[3].u_lane.u_fadd.add2_sum[26]
     - -196.1

The path report showed a chain of 21 MAJx2 cells at about 36 ps each, a ripple carry of 760 ps. The
RTL writes these adds as plain `+`, which Yosys maps to a parallel-prefix adder, but ABC's default
script runs `dc2`, which rebuilds it as ripple carry whatever the delay target. A 28-bit add took
1,014 ps with that script and 524 ps without it, in a trial synthesis of the lane alone.

Fix: flow/synth.tcl now maps with its own ABC script (`strash; &get -n; &fraig -x; &put; scorr;
&get -n; &dch -f; &nf -D 750; &put`) and no longer uses `-booth`, which was slower for the lane's
8 x 24 product (805 ps against 676 ps for a plain array). The result is run 02.
