Run 04: lanes placed under their banks
======================================

Runs 01 to 03 placed the macros and pins as planned, but the standard cells found their own places.
The placement map (flow/placement_map.py) of run 03 showed the lanes scattered: of each lane's flops,
between 0% (lane 0) and 39% (lane 1) stood in the column under its bank. The plan puts lane i under
bank i, the input stage and decoder in a west column and the permutation unit in an east column.

Two changes, run with 4 threads in a folder of their own:

- Synthesis keeps the hierarchy through mapping and flattens at the end (`read_slang
  --keep-hierarchy`, ABC per module with the same script), so every cell carries its instance path.
  The cost is 53,232 cells against 50,773 (+4.8%, mostly inverters at module edges) and 10,672 um2
  against 10,494 (+1.7%), with the same 9,933 flops.
- Regions sized from their cells' area at a density of 0.60 put each lane in a column under its bank
  below a crossbar band, the input stage, decoder and x load in the west column, and the permutation
  unit beside the result buffers.

The first version kept the regions as fences. It placed at +72.5 ps, but the clock-tree stage could
not legalize the hold, repair and clock buffers, which belong to no region::

    [INFO RSZ-0032] Inserted 4219 hold buffers.
    [INFO DPL-0034] Detailed placement failed on the following 53 instances:
    [ERROR DPL-0036] Detailed placement failed.

The committed version (c41d1fb) removes the regions right after global placement, so they only
steer where cells start.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03 (no regions)
     - Run 04 (regions as a guide)
   * - Worst setup slack at placement
     - +30.9 ps
     - +73.4 ps
   * - Worst hold slack at placement
     - +13.3 ps
     - +13.7 ps
   * - Placed standard cells
     - 53,142
     - 55,725
   * - HPWL
     - 251,844 um
     - 273,666 um
   * - Global-route wirelength, overflow
     - 416,803 um, 0
     - 429,840 um, 0
   * - After the clock tree: setup, hold, hold buffers
     - +23.0 ps, +6.8 ps, 3,734
     - +16.0 ps, +7.1 ps, 4,108
   * - Lane flops in their column (floorplan check)
     - 0% to 39%
     - 100% in every lane

The worst placed path moved from lane 6's multiplier to the clk reset synchronizer into s_x_tready.
Right after the tree, the stall from the gather unit to the decoder's header-store clock gate in the
west column (u_gather.iss_pending[0] to u_decoder.u_store_gate) stood at -50.5 ps, and repair closed
it. The floorplan check's new item lane_columns fails on run 03 and passes on this run.
