Run 06e: a routing ECO on run 06's routed database
===================================================

This run tests the rewritten ECO stage (flow/eco.tcl as committed in 9e8f917, with the repair margin
at 5 ps) on run 06's routed database. The stage now mends timing on the routed block with new cells (hold
buffers, and setup repair if setup fails), legalizes only those cells, removes the wires of the nets
that changed and routes them again. It replaces the threshold swaps of run 06's record.

Why the first routing ECO exploded
----------------------------------

The first routing ECO (08_routed_signoff.rst) extracted the routed database in its functional
session, repaired hold and saved the database, and its shift session extracted that database again
before routing it. The router's first iteration went from no markers to hundreds of thousands in
one step::

    Completing 20% with 0 violations.
    Completing 30% with 698877 violations.

The global routes were not the cause. route.odb keeps them: every one of its 62,198 signal nets has
guides (584,451 in all, read back with odb's getGuides), and every net has wires. The cause is
extract_parasitics, which rewrites the wires that it reads. We wrote route.odb's DEF before and
after one extraction in a scratch session:

.. list-table::
   :header-rows: 1

   * - NETS section of the DEF
     - route.odb as read
     - after extract_parasitics
   * - lines
     - 1,301,099
     - 324,302
   * - patches (RECT)
     - 100,834
     - 0

Extraction orders each net's wire into one tree and drops the router's patches, the small metal
pieces that the router adds for minimum area and step rules. The first ECO saved its database after
extraction, and the router then read every net as already routed, with its patches gone, and
counted markers on nets that it had been told to keep. The routed database of the first ECO was
not kept, so the markers were not located one by one. The same route on a database that was never
extracted (below) started with 102 markers instead of 698,877. Run 06's final stage already
writes its database before any extraction for the same reason, but the threshold-swap ECO saved
its database after extraction too.

The stage now extracts its input in a session of its own (flow/eco.tcl starts itself with
ECO_EXTRACT set) and reads only the SPEF, once for each corner. The database that it routes and
saves is never extracted. The timing after the ECO comes from an extraction that runs after the
database has been saved.

The ECO
-------

In functional mode the stage read the SPEF at both corners and found the hold miss that run 06's
record reports::

    worst slack max 58.2
    worst slack min -4.5
    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    ECO func: 5 cells added, 0 resized, 0 removed, 10 nets to route again

Every cell that the repair had not touched was locked during detailed_placement, so the five
buffers moved by 1.4 um in all and nothing else moved. The router kept the other 62,193 nets'
wires through iterations 0 to 2, its incremental mode, and routed the ten changed nets::

    [INFO DRT-0199]   Number of violations = 102.
    Viol/Layer          M1     M2     V2     M3
    Metal Spacing       36     62      0      1
    Short                0      1      1      1

Iterations 1 and 2 left 98 of these spacing markers. Iteration 3, the first that may rip up any
net, left one, and iteration 5 none::

    [INFO DRT-0199]   Number of violations = 0.
    ECO func: 0 router markers
    ECO func: 5 cells added, 0 resized, 10 nets routed again, 0 markers; setup 58.2 to 59.1 ps, hold -4.5 to 4.7 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (route.odb)
     - After (eco_func.odb)
   * - setup slack, func, SS and FF in one session
     - +58.2 ps
     - +59.1 ps
   * - hold slack, func
     - -4.5 ps
     - +4.7 ps
   * - cells added, resized
     -
     - 5, 0
   * - nets routed again
     -
     - 10
   * - router markers
     - 0
     - 0
   * - wire, vias
     - 353,842 um, 634,536
     - 353,849 um, 634,571

The session took 6,017 s with 4 threads, and its peak memory was 26.4 GB, as much as a full
route. Detailed routing took 92 minutes of it: 14 for pin access, 33 and 36 for iterations 0 and 1,
which sweep the whole die although they route only the changed nets, and 8 for the other four.

After the ECO the worst hold path (+4.7 ps) is g_lane[4].u_lane.mul1_first, which the ECO did not
touch, and it lies under the 5 ps target. The repair had aimed at 5 ps and estimated +5.1 ps.
The stage now repairs to 10 ps and takes 5 ps as its target, so that the next session of the same
mode finds nothing to mend. That setting was not run.

The path with nothing to mend was run on the ECO's output, with the target lowered to 4 ps in a
scratch copy of the stage. It extracted, timed and copied the database in 226 s (2.0 GB in the
timing session), and the copy was identical to its input::

    ECO func: setup 59.1 ps, hold 4.7 ps, at least the 4 ps hold target, nothing to mend; eco_noop.odb is eco_func.odb unchanged

Shift mode
----------

A buffer that drives only scan pins (SI, SE) changes shift timing only, since functional mode holds
scan_en at 0. Any other buffer placed in shift mode also changes functional timing. The stage
counts, in shift mode, the pins other than scan pins that new cells drive, and make runs a last
functional session on the shift result. That session re-times functional mode and, when setup and
hold still meet the target, copies its input unchanged as eco.odb.

Shift mode was run on the functional ECO's output, in a scratch copy of the stage that stops before
fill and routing. The functional session had read the SDC of 0bb5a22. This one read the shift SDC
of e9e3e3c, which times scan_en, and with it run 06's database misses by far in shift mode::

    worst slack max -1663.2
    worst slack min -19.9
    [INFO RSZ-0094] Found 7623 endpoints with setup violations.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'wire5912/Y' and net 'net5904' at grid (95475, 19665): found route to 1 pins, expected 65

The setup miss is the scan_en tree, a chain of 26 repair buffers (load_slew and wire cells) ahead
of the SE pins, against the 5,111 ps bound. The worst hold path runs from scan_en to u_cdc.u_presetn_sync.u_stage1. An ECO
cannot mend the chain, and the setup repair stopped on the global routes of one of its nets, so the
shift session fails on this database. The 5,111 ps bound was wrong for the clk flops, since it
replaced their 10 ns shift check. In 9e8f917 the shift SDC times scan_en against clk alone and bounds
only the pclk chain by one shift period. With that SDC, signoff's slack check on run 06's final
database passes shift setup, and leaves 7 SE pins short of hold by up to 14.8 ps at FF, which the
flow's shift-mode hold repair at the clock tree and global route now covers. A shift session of the
ECO has not reached routing.

What was not run
----------------

- The stage as it now stands (repair to 10 ps, SE counted as a scan pin) was not run. The figures
  above come from the same script with a repair margin of 5 ps.
- No shift session reached routing, and the functional session after shift was not run on a shift
  result. make eco was not run as a whole.
- The fallback for endpoints that hold repair leaves (insert_buffer -load_pins with a delay cell) is
  not in the stage. Hold repair left none here.
- A route that stops on a pin without access point (DRT-1231) fails the stage. The stage does not
  remove the wires of the nets involved and route again.
- Sign-off was not run on the ECO's output, and no GDS was written from it.
