Lane count at the first synthesis
=================================

The first synthesis of the full RTL (flow run of the RTL at commit 5caa4db, `make synth`) gave 50,364
cells including the ten fakeram7_256x32, of which 9,933 are flip-flops. Cell area was 7,008 um2
without scan flops and 7,732 um2 with them, against the plan's estimate of 38,500 cells and 5,600 um2.
The lanes are the largest part: a lane synthesizes to about 4,250 cells (multiplier 1,316, adder
1,478, accumulators, FIFO and control about 1,450) against the 3,300 planned, and the front of the
core (input buffer, decoder, gather, x load) to about 12,900 against 8,000.

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesized cells (estimate)
     - Placed cells (estimate)
     - Peak nonzeros per cycle
   * - 8
     - 50,364 (measured)
     - 53,142 after placement (measured, run 02)
     - 8
   * - 7
     - about 46,100
     - about 49,000
     - 7
   * - 6
     - about 41,900
     - about 44,500
     - 6

Seven lanes would come nearest the 48,000 placed cells of the estimate. We keep eight, because the
specification's locked goal for the peak run is at least 8.0 nonzeros per cycle (bench_peak_nnz_per_cycle),
which fewer lanes cannot reach, and its planned size ceiling of 96,000 cells leaves room. The 7- and
6-lane rows are scaled from the measured lane size and were not synthesized.
