Flow guards seen to fail
========================

The placement stage, which CI runs, stops on an SDC name that matches nothing, an unconstrained
endpoint, an illegal macro and an unconnected supply (flow/flow_common.tcl). Each guard was run once on
a bad input, in a scratch OpenROAD session on run 05's placed database that sourced the flow's own
procedures:

.. list-table::
   :header-rows: 1

   * - Bad input
     - What the guard printed
   * - func.sdc plus a false path from a port that does not exist
     - ``FLOW-ERROR: the SDC raised 2 warnings: port 's_mat_tdata_nonexistent' not found.; no valid
       objects specified for -from.``
   * - func.sdc without the x stream's input delays
     - ``Warning: There are 256 unconstrained endpoints.`` then ``FLOW-ERROR: check_setup reported
       problems``
   * - bank 3 moved 7 nm east
     - ``FLOW-ERROR: macro u_gather.g_bank\[3\].u_bank.u_ram at 88135 92976 is off the macro grid``
   * - the VDD pin of one flop disconnected
     - ``FLOW-ERROR: supply pin g_lane\[0\].u_lane.accumulator\[2\]\[28\]$_DFFE_PP_/VDD is not
       connected``

The first run of the power grid had already stopped on the supply guard for a real fault. The
floorplan check's own failures are in run 04's record (lane_columns on run 03) and in the flow's
check on a database with one stream pin moved to the east edge (pin_sides).
