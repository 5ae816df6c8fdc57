Lane count after trial synthesis
================================

The statement of work plans eight lanes and accepts six to eight once trial synthesis has given the
size, with the throughput following the lane count. The lane count moves the size more than anything
else, and the plan's estimate was about 48,000 cells (38,500 synthesized plus about 9,500 buffers from
placement, the clock tree and repair). This record compares six, seven and eight lanes on cells and
peak throughput, and keeps eight.

Measured size
-------------

The first synthesis (commit 5caa4db) counted 50,364 cells with eight lanes, and 53,142 after placement
(run 02). The frozen RTL (3fea47f) gave 53,232 cells plus the ten fakeram7_256x32 in run 06. Counting
the instance names of run 06's netlist by their first path element gives the split below, against the
plan's per-unit estimates:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells, run 06 synthesis
     - First synthesis
     - Plan
   * - one lane (g_lane[i])
     - 4,282
     - about 4,250
     - 3,300
   * - front end (u_mat_in, u_decoder, u_gather, u_xload, without the eight banks)
     - 14,231
     - about 12,900
     - 8,000
   * - permutation unit, registers, crossing, resets (without the two buffers)
     - 4,745
     -
     -

Placement, the clock tree and repair add about 9,000 cells. Counted on run 06's databases (standard
cells, without the 3,756 tap cells and the macros), the block has 55,738 cells after placement and
62,190 at sign-off. The lanes hold 34,256 of them at both stages, since the added buffers get names
of their own.

Trial at six and seven lanes
----------------------------

LANES is a parameter of mealhada_spmv, so we ran the front of flow/synth.tcl (read_slang and
hierarchy) in build/lanes7 and build/lanes6 with ``-G LANES=7`` and ``-G LANES=6`` added to the
read_slang arguments. Both elaborate without a message::

    Build succeeded: 0 errors, 0 warnings

The result is not a seven- or six-lane engine, though. spmv_decoder and spmv_gather fix LANES at 8 as
a local parameter, because the stream carries eight lane fields per beat and a chunk has eight rows.
The narrower top-level vectors are cut or padded at their ports: the decoder still decodes all eight
fields, the gather never serves field 7, and res_pop bit 7 into the decoder is tied to 0. The first
row that ends in field 7 then takes a credit that never returns, so WAIT never sees every credit at
DEPTH and the next window never starts (read from the RTL, not simulated). A real six- or seven-lane
block needs chunks of six or seven rows and a decoder and gather of that width, which the frozen RTL
does not have. We therefore stopped after elaboration and did not synthesize these two cases.

The six- and seven-lane rows below are scaled from run 06. Synthesized cells lose 4,282 per lane,
which keeps the front end at eight lanes' width and so reads slightly high. Placed cells are taken in
proportion to the synthesized count, with run 06's ratios of 1.047 after placement and 1.168 at
sign-off.

Peak on a full window
---------------------

We apply the rule of the specification's Stream format section with a chunk of LANES rows. A group
then holds 4 x LANES rows and carries 4L slot beats, where L is its longest row, whether or not every
row of the group exists. The peak figure of the interface description's Throughput and cycle count
section counts slot beats and leaves out header beats. A 256-row window with every row of length 8
has 2,048 nonzeros and 32 slot beats per group:

- 8 lanes: 32 rows per group, 8 groups, 256 slot beats, 2,048 / 256 = 8.0
- 7 lanes: 28 rows per group, ceil(256/28) = 10 groups, the last with 4 rows and still 32 slot beats,
  320 slot beats in all, 2,048 / 320 = 6.4
- 6 lanes: 24 rows per group, ceil(256/24) = 11 groups, the last with 16 rows, 352 slot beats,
  2,048 / 352 = 5.8

Seven lanes reach 7.0 only on windows of a multiple of 28 rows, such as 252. Eight lanes are the only
count that fills a 256-row window with whole groups.

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesized cells
     - Placed cells, after placement
     - Placed cells, at sign-off
     - Peak on a 256-row window (nonzeros per cycle)
     - Peak per 10,000 cells at sign-off
   * - 8
     - 53,232 (run 06)
     - 55,738 (run 06)
     - 62,190 (run 06)
     - 8.0
     - 1.29
   * - 7
     - about 48,950 (scaled)
     - about 51,300 (scaled)
     - about 57,200 (scaled)
     - 6.4
     - 1.12
   * - 6
     - about 44,670 (scaled)
     - about 46,800 (scaled)
     - about 52,200 (scaled)
     - 5.8
     - 1.11

Decision
--------

Eight lanes stay. They give the most throughput per cell, fill a 256-row window with whole groups
and use every lane field of the stream. Six lanes would come nearest 48,000 cells after placement,
but the estimate counted the tree and repair buffers, and against that basis even six lanes give
about 52,200. We correct the planned size to the measured counts instead of cutting lanes.

Not done: synthesis, placement or simulation at six or seven lanes. Those figures are scaled.
