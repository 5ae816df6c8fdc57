Run 06: the routed block and its first whole sign-off run
=========================================================

Run 06 is run 05 with one floorplan change (commit 56fbaa5): the two result buffers stand 0.96 um
apart instead of abutting, which removes the M4 spacing marker that run 05's router could not clear
(06_full_flow.rst). RTL, constraints and every other script are those of run 05. The stages ran with
8 threads, detailed routing with 12, since the router gave identical counts with 8 and 12 on run 05.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time, peak memory
     - Setup WNS / TNS (ps)
     - Hold (ps)
     - Notes
   * - synthesis
     - 117 s, 0.26 GB
     -
     -
     - 53,232 cells
   * - floorplan, power grid
     - 24 s and 141 s
     -
     -
     - die 191.808 x 137.160 um, buffers at y 92.016 and 50.016 um
   * - placement
     - 724 s, 1.7 GB
     - +74.7 / 0
     - +13.5
     - ideal clocks, 11,797 um2
   * - clock tree, both modes
     - 579 s and 113 s
     - +21.1 / 0
     - +7.4
     - SS and FF
   * - global route
     - 450 s, 2.3 GB
     - +18.0 / 0
     - +6.8
     - no overflow, M2 28.75%, M3 31.78%, M7 0.67%
   * - detailed route
     - 4,368 s, 25.9 GB
     -
     -
     - 0 violations, 353,842 um of wire, 634,536 vias
   * - flow's extraction of the route
     -
     - +58.2 / 0
     - -4.5
     - func, 5 endpoints on scan inputs, SS and FF in one session

The router's count fell as in run 05, and reached zero in iteration 7::

    iteration    0       1      2     3    4    5    6
    violations   17,675  2,587  1,612  64   1    1    0
    minutes      18.8    23.0   12.5   5.8  0.7  0.1  0.6

ECO
---

The flow's own timing of the routed database, with both corners in one session, showed hold misses
of up to 4.5 ps at five scan-input endpoints (scan_in[4] to u_mat_in.entry_data[0][219]/SI and
similar). The first ECO design repaired them with five hold buffers, removed the wires of the ten
nets that changed, and routed again. That detailed route, in a fresh session on the routed database,
went wrong at once::

    Completing 30% with 698877 violations.
    Completing 90% with 1534231 violations.

It read 584,471 route guides against the route's 584,451, so the global routes were kept, and the
count points to every net being routed again over its existing wires. The cause was not found, and
the route was stopped after 16 minutes. flow/eco.tcl now mends hold without new wires, by moving
cells on failing hold paths from LVT to their RVT twins, which have the same footprint and pins. On
this database it swapped one buffer and took the flow's functional figure from -4.5 to -1.1 ps, and
then had no LVT cell left on that path. In shift mode it found -4.7 ps and no cell to swap. Sign-off, which times one corner a session, met hold on the unrepaired
database (below), so the ECO stands outside the chain to the final database.

Sign-off
--------

`make signoff`'s script (tests/signoff.sh build/flow_r6, with --record) ran the whole `signoff run`
on this database with 8 cores in 35 minutes. Its verdict was SIGNOFF PASS, with 28 checks passed
and frozen, antenna, rebuilt, levels, faults and record not applicable. runs/signoff.csv holds the
recorded figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func (SS / TT / FF)
     - +58.2 / +240.3 / +313.5 ps
   * - setup slack, shift (SS)
     - +440.9 ps
   * - hold slack, both modes (SS / TT / FF)
     - +6.2 / +6.9 / +0.1 ps
   * - clock latency, skew, slew at the pins
     - 264 ps (clk, SS), 68 ps, 46 ps
   * - router markers, drc markers in judged rules
     - 0, 0 on 56 of 280 windows (22,525 in the 15 rules that stock blocks break)
   * - lvs, gatesim, equiv, rtl
     - pass, 24 of 24, pass, pass
   * - power on the workload (TT)
     - 64.7 mW, of which 40.6 mW in the SRAMs, 7.6 mW clock, 1.4 mW leakage
   * - static IR drop
     - 1.01% (7.0 mV)
   * - placed cells, cell area, utilization
     - 62,190, 8,872.7 um2, 50.2%
   * - wire, vias
     - 353,842 um, 634,536

The worst setup paths at SS in mode func run into clock-gate enables and through a lane adder::

    +58.2 ps  g_lane[2].u_lane.res_valid             to the enable of g_lane[5].u_lane.u_clock_gate.u_icg
    +73.0 ps  g_lane[2].u_lane.u_fadd.add1_shift[0]  to g_lane[2].u_lane.u_fadd.add2_sum[26]
    +78.2 ps  u_gather.iss_same_bank[0][1]           to the enable of u_decoder.u_store_gate.u_icg

The worst hold path at FF is scan_in[4] through two buffers to u_mat_in.entry_data[0][219]/SI, with
+0.1 ps. Its budget counts from the mean clock arrival, while that flop's own clock arrives late in
the register tree, so the margin that the flow leaves before routing must grow.

The project's own checks then ran on the same final database. Scan shift (all eight chains, 9,933
flops, no error), the four-state run on the final netlist and the SLVT share (0.17%, 108 of 62,190
cells) passed. The floorplan check stopped at its first read of a routed wire, since it called a
method that odb does not have. Fixed to read wires through odb's path iterator, it passed on the
same database and failed, as it should, on a copy with one added M7 wire on a reserved track and one
M8 signal wire. The script was not run again as a whole after the fix.

What was not done: `make signoff` from a clean checkout in one piece, and a repeat of drc on other
windows (--seed).
