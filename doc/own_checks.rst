Mealhada-SPMV own checks
========================

The sign-off command judges function, timing, layout and the decks. A few targets of the statement of
work fall outside it, and short scripts in tests/own cover them: a four-state simulation after reset, the
share of SLVT cells and a scan shift simulation through every chain. The floorplan and scan targets on
the placed database (utilization, keep-outs, pin sides, macro orientation, chain structure, routing
layers) are held by the flow's own check, tests/flow/check_floorplan.tcl, and are not repeated here.

Each script ends with one line that starts with its name and PASS or FAIL, and it exits with a non-zero
status on FAIL. A script that cannot run (a missing tool or input, an unparsed line, a bench without a
verdict, a time-out) fails. Work files go to build/own.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Script
     - Target
     - Input
   * - four_state.sh
     - no control output unknown after reset
     - the RTL, the synthesized netlist or the final netlist
   * - slvt_share.py
     - SLVT at most 32% of the cells
     - a flat Verilog netlist or a DEF
   * - scan_shift.sh
     - full scan in eight chains of one clock each, shifting at 100 MHz
     - a stitched netlist or database, and the flow's chain description
   * - views_readback.sh
     - every hand-off view reads back in the tool that consumes it, the SDC views stand alone, and the
       Liberty abstract's error against the netlist and SPEF is measured
     - the views folder of a flow build
   * - lef_compare.py
     - the block's abstract drops into the slice's place unchanged: outline, class, every pin's name,
       direction, use, layers and shapes, and every layer's obstructions (the free M7 tracks among
       them) equal release 1.1's
     - the LEF of a build's views, against tests/cases/release_1.1_abstract.json (written by its
       summary command from run 12's LEF) or another LEF
   * - hold_buffers.tcl
     - hold buffers counted by one rule (instances named hold<n>, which must be buffers) and classed
       by the endpoints they serve; HOLD_BUFFERS_MAX sets a limit
     - a database
   * - measure_endpoints.tcl, endpoint_classes.py
     - the worst hold and setup path of every endpoint at one corner and mode; hold endpoints under a
       margin by class, their shift between stages, skew between registers that talk, and the
       endpoints under their own class's repair margin from flow/hold_margins.tcl (own); setup
       endpoints under a margin by the cause of their worst path (setup); --max sets a limit on the
       skew
     - a database with the parasitics of a stage, then the CSV files it writes
   * - clock_tree.tcl
     - the clock trees' levels, cells, leaves, clock gates and SRAM clock pins, with arrivals at SS
     - a routed database and its SPEF
   * - measure_build.sh
     - runs the four above on a routed build as the records of runs 09 to 12 use them (every endpoint
       at SS, TT and FF in both modes on final.odb with the views' SPEF, counts by class for those and
       for the flow's endpoint files of the tree and global route, shifts between stages, skew at SS,
       hold buffers, the clock trees), with the floorplan check on cts.odb and final.odb and the scan
       shift on cts.odb; HOLD_BUFFERS_MAX is passed on
     - a flow build folder with its views

The last five measure rather than judge, for the run records that compare two builds. They end with
DONE or their figure instead of PASS unless a limit is given, and they fail in the same way as the
checks when they cannot read or classify their input.

Cell models
-----------

The gate-level runs use the kit's Verilog cell models under platforms/asap7/verilog/stdcell of the
flow installation. The kit ships RVT models only, so cell_models.sh writes run-time copies for LVT and
SLVT with the cell suffix renamed, which is right because the three flavours have the same function.
Icarus reads the kit's flip-flop primitives correctly. In a one-off run a three-stage shift register of
DFFHQNx1 moved one stage per edge, and SDFHx1 and ICGx1 followed their truth tables. The SRAMs use the project's
model sim/fakeram7_256x32.sv, whose read data is unknown except in the cycle after a read.

Icarus prints "sorry: ifnone with an edge-sensitive path is not supported" for three timing arcs of
DFFASRHQNx1, a cell that the design does not use. The runs are zero-delay and use no specify block.

Four-state simulation
---------------------

tests/own/four_state.sh runs tests/own/four_state_tb.v with Icarus on the RTL or on a gate netlist.
Every flop and SRAM word starts unknown. Both resets are held low for 50 ns with clk at 1.111 ns and
pclk at 10 ns, then released together. The bench idles for 300 clk cycles, makes eleven APB accesses,
and runs one window of 32 rows: 256 x beats of zeros and one group of four empty chunks, whose 32
results must all be +0.0 with TLAST on the last.

From 40 ns on, while the resets are still low and after their release, the bench samples the outputs
at every falling edge of their clock and fails on any X or Z bit in these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Checked
   * - s_mat_tready, s_x_tready, m_res_tvalid, m_res_tlast
     - every clk cycle
   * - scan_out
     - every clk cycle in shift mode only; in mode func it shows the last flop of each chain, a data flop
       without reset, which the interface description gives as not meaningful
   * - m_res_tdata
     - every clk cycle with m_res_tvalid high
   * - s_apb_pready, s_apb_pslverr
     - every pclk cycle
   * - s_apb_prdata
     - in the access phase of every access

The accesses read WINDOW_ROWS (0x100), CTRL, STALLS and STATUS, make one refused read (address 0x10)
and one refused write (WINDOW_ROWS of 0), write WINDOW_ROWS to 32 and read it back, and write RUN 1,
later RUN 0. The expected data and PSLVERR of each access are checked too, so that a known but wrong
answer is not passed. The window makes m_res_tvalid rise, so the check of m_res_tdata is exercised,
and a bench that never sees its 32 results fails at its 5 us time-out.

Run it as follows (the argument defaults to build/flow/synth.v)::

    tests/own/four_state.sh rtl
    tests/own/four_state.sh build/flow/synth.v
    tests/own/four_state.sh build/flow/final.v

The RTL run needs -gsupported-assertions, because Icarus cannot evaluate the concurrent assertions of
spmv_lane, spmv_mat_in, spmv_decoder, spmv_gather, spmv_permute and spmv_ctrl. They are left out of
this run and are checked by the top-level testbench. The rest of the RTL is read as written, with a
warning that some always_comb blocks of spmv_decoder are sensitive to whole arrays.

The check was seen to fail on a copy of the synthesized netlist in which the first stage of the clk
reset synchronizer (u_clk_reset.u_sync.u_stage1) takes a constant 1 instead of rst_n. The ready and
valid outputs then stay unknown, and the bench reports them from 41 ns on.

Not checked: a reset of one clock alone, resets in mid-traffic and an access right after a reset (the
top-level testbench covers these), any internal node, and outputs before 40 ns, when the
synchronizers have not yet taken the reset. The run has no timing, so a glitch is not seen.

SLVT share
----------

tests/own/slvt_share.py counts the instances of a flat Verilog netlist, or the COMPONENTS section of a
DEF, by threshold flavour from the ASAP7 cell suffix (_SL, _L, _R). It prints the counts and fails
when the SLVT cells are more than 32% of the standard cells::

    tests/own/slvt_share.py build/flow/final.v
    tests/own/slvt_share.py build/flow/final.def

The SRAM macros (fakeram7_*) are not standard cells and are left out. Physical-only cells (TAPCELL,
FILLER and DECAP of every flavour) are left out as well, because they carry no logic and their number
follows the free area, so counting them would lower the share without any change to the logic. Tie
cells, buffers, clock gates and clock-tree cells are counted. An instance of any other master, a
statement that cannot be read, a DEF whose component count differs from its header, or an input
without standard cells fails the check.

It was seen to fail on tests/cases/own/slvt_over.v and slvt_over.def, which hold four SLVT cells of
ten (40%) next to a macro and two physical-only cells.

Not checked: leakage itself, and the share by area rather than by count.

Scan shift
----------

tests/own/scan_shift.sh simulates the scan shift of a stitched netlist with Icarus. It reads the chain
description that the flow's scan stitching writes (build/flow/scan_chains.txt), with one header line per
chain giving its index, clock, length and inversion parity, followed by its flops in order from
scan_in. Because SDFHx1 has only QN, every flop inverts, and the parity is that of the chain length.

Before the simulation, tests/own/scan_chains.py holds the description against the netlist. It fails
unless there are chains 0 to 7, seven on clk and one on pclk, each length matches its list, every scan
flop of the netlist is listed exactly once, no plain flip-flop or latch is left in the netlist, and each
bit of scan_out has exactly one driver. The last rule looks at the Verilog text because a net left over
in the database under a port's name is written out as a second driver of that port, which a trace of
the database does not see.

The bench tests/own/scan_shift_tb.v holds scan_en and scan_mode at 1 and both resets high, and runs
two phases at a 10 ns period. In the first only clk runs, and in the second only pclk. In each phase,
every chain of the running clock gets a 48-bit pattern (0011 four times, then a single one at bit
24 + i among zeros for chain i), and scan_out[i] must show each bit, inverted when the parity is 1,
exactly the chain length later. A chain shorter, longer or inverted against its description fails, a
chain on the wrong port fails on the position of the single one, and a flop of the other clock on a
chain stops the pattern because its clock is stopped. The chains of the stopped clock must hold their
scan_out.

A database (.odb) is written out as Verilog under build/own/scan_shift first::

    tests/own/scan_shift.sh build/flow/place.odb build/flow/scan_chains.txt
    tests/own/scan_shift.sh build/flow/final.v build/flow/scan_chains.txt
    tests/own/scan_shift.sh tests/cases/own/scan_small.v tests/cases/own/scan_small_chains.txt

tests/cases/own/scan_small.v is a hand-made netlist with the block's ports and eight short chains (one
behind a clock gate, one on pclk), and it passes with scan_small_chains.txt. The check was seen to fail
on scan_small_bad_parity.txt, which gives chain 1 the wrong parity, on a copy of scan_small.v in which
one flop of chain 0 is bypassed, and on a copy in which one flop of the pclk chain is clocked by clk.

Not checked: the capture cycle (scan_en low between shifts), the flop order within a chain against
the description (the simulation sees only the ends, and tests/flow/check_floorplan.tcl traces the
structure), hold timing of the shift (the sign-off command times mode shift), and both clocks running
at once, which in a zero-delay simulation cannot differ from the two phases because no chain mixes the
clocks.

View read-back
--------------

tests/own/views_readback.sh takes a flow folder and reads each view of its views folder back once.
KLayout reads the GDS (one top cell, the die's bounding box, every M7 shape under the LEF's M7
obstructions, every M9 shape on a supply pin). OpenROAD reads the LEF with the kit's technology LEF
(class BLOCK, the die's size, signal pins on M4 and M5, supply pins alone on M9, M1 to M6 and M8
obstructed, an open M7 track every 0.192 um) and links both netlists (the same 9,933 flops, scan
and plain, and ten SRAMs). The LEF, both netlists and the three Liberty files must name the same
652 signal pins. OpenSTA times each Liberty corner as a cell in a generated wrapper and the final
netlist with the SPEF at each corner, which must annotate every driven net. The three SDC views
(func, shift and the timing model's) are read in OpenSTA sessions that never source the signoff
command's SDC helper: each must have no line that sources a file, leave the helper undefined after
reading, and raise no warning; the mode SDCs then give the slack of each interface at SS and FF.
scan_en's slack is given apart for its clk and its pclk endpoints, and in mode shift each side must
have a setup and a hold path.
The script also measures the Liberty abstract against the netlist with the SPEF, interface by
interface (s_mat, s_x, m_res, APB) and corner by corner: the latest and earliest arrival at the
interface's outputs, and the latest and earliest input arrival that meets setup and hold, each
against the interface clock's edge at the block's pin, with input-to-output paths set aside. These
errors are printed (MODEL lines), not judged, since the Liberty is a planning view
(doc/integration.rst); a missing figure fails. A session that stops before its last line counts as a
failure. The script ends with READBACK PASS or READBACK FAIL and the count.

It was seen to fail on a LEF cut at 50 kB (OpenROAD's parser stops, and eight checks fail), on a
SPEF with one net removed (three annotation checks fail), and on a func.sdc view with a line that
sources the signoff command's helper added at its top (the stand-alone check fails). On run 21's
build with a shift.sdc view written from the constraints before scan_en had a pclk reference, the
shift session at SS failed with no hold path from scan_en to a pclk endpoint
(runs/19_scan_en_hold.rst). Not checked:
the constraints at the typical corner, and the Liberty's accuracy, which is measured only.

Planted faults
--------------

Each check above also fails on a fault that the sign-off run plants. The [[fault]] entries of
signoff/mealhada_spmv.toml damage one built file in the throw-away copy that the faults check makes of
the project and its build, with a script from tests/faults, and then run the check exactly as
tests/signoff.sh does. The check must pass on a clean copy and fail on the damaged one with the line
given under says. The scripts edit $flow by its path relative to the project, so they touch only the
copy. Never run them in the checkout, because they overwrite the file in place.

The scan fault (scan_chain_skips_flop) runs tests/faults/scan_bypass.tcl on final.odb. The SI pin of
flop 700 of chain 2, counted from scan_in in the chain description, is moved to the net that feeds the
flop before it. Chain 2 is then one flop shorter than its description, and scan_shift.sh reports
errors on chain 2 from the cycle in which the first pattern bit is due.

The four-state fault (ready_flop_without_reset) runs tests/faults/unreset_ready.py on the final
netlist. The D input of u_mat_in.ready, the flop behind s_mat_tready, is tied to its own QN, so the
reset no longer sets it and it keeps toggling the unknown that it starts with. s_mat_tready is
reported unknown from 52 ns on. No matrix beat is accepted, so the bench also ends at its 5 us
time-out, and the unknown handshake spreads through the design, which makes this run six to seven
times slower than the clean one.

The SLVT fault (slvt_over_limit) runs tests/faults/slvt_swap.py on final.def. LVT logic cells become
their SLVT twins in the order of the COMPONENTS section until 33.00% of the counted cells are SLVT,
one point over the specification's limit, and slvt_share.py fails with that share.

The floorplan fault (result_pin_on_west_edge) runs tests/faults/pin_west.tcl on final.odb. The pin of
m_res_tvalid is moved to the west edge of the die with its layer, size and height kept, and
tests/flow/check_floorplan.tcl fails on pin_sides. The rules on reserved M7 tracks and M8 or M9
signal wires have no planted fault. They were seen to fail by hand on a copy of the final database
with such wires added.

The times below come from signoff run --only faults -j 3 on the run 06 build (-D flow=build/flow_r6),
from the working tree at commit 0bb5a22. They are the time of the command alone, without making the
copy. The whole faults check took 383 s (417 s in an earlier run of the same entries). The slowest
simulation, the four-state run with the fault, used 307 s of its 900 s time-out.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Fault
     - Clean copy
     - With the fault
     - Line printed
   * - scan_chain_skips_flop
     - 121 s
     - 107 s
     - ERROR chain 2 cycle 1411
   * - ready_flop_without_reset
     - 48 s
     - 320 s
     - s_mat_tready unknown in 4454 samples
   * - slvt_over_limit
     - 1 s
     - 1 s
     - SLVT_SHARE FAIL: 33.00% SLVT
   * - result_pin_on_west_edge
     - 60 s
     - 55 s
     - FAIL pin_sides: m_res_tvalid on M4

Abstract of either speed grade
------------------------------

The 1.0 GHz grade must drop into the slice's place of the 900 MHz grade unchanged, so make signoff
and make release of either grade end with tests/own/lef_compare.py, which compares the LEF of the
build's views with release 1.1's abstract. That abstract is tests/cases/release_1.1_abstract.json,
written by ``lef_compare.py summary`` from the LEF of run 12 (654 pins with 687 shapes, 2,011
obstruction rectangles of which 1,998 on M7). The script reads every statement of the LEF's macro and
fails on one it does not know, so a new kind of shape cannot pass unseen. Coordinates are compared as
the LEF writes them, to 0.1 nm.

It passed on run 12's LEF against the summary, and on release 1.0's LEF (run 08) against run 12's.
The fault abstract_pin_moved (tests/faults/lef_move_pin.py) moves clk's pin one M5 track (0.048 um)
east in a copy of the LEF; by hand the script then printed
``LEF_COMPARE FAIL: pin clk shapes: {'M5': [[55.92, 0.0, 55.944, 0.084]]} against {'M5': [[55.968,
0.0, 55.992, 0.084]]}`` and exited 1. The signoff command's faults check applies the same fault on
each sign-off run.

ECO nonfinite (release 1.3)
---------------------------

Release 1.3 is an ECO on each grade's routed base (eco/nonfinite), and its scripts that report or
judge something follow the same rules as the checks above. Every own check above also runs on each
ECO'd build, from the ECO's folder (``ECO=nonfinite tests/signoff.sh``), against release 1.1's
abstract like the bases.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Script
     - What it does
     - Seen to fail on
   * - eco/nonfinite/chains.tcl
     - writes scan_chains.txt from a stitched database, following each chain from its scan_in port
       through buffers and inverters to its scan_out port, with length and parity
     - a joint with two SI pins (a second flop's SI tied to one QN): ``FLOW-ERROR: scan chain 0: 2
       scan pins or ports after 231 flops``. On run 12's database it wrote run 12's file byte for
       byte.
   * - eco/nonfinite/eco_windows.py
     - the drc windows that hold an added cell or a changed wire of a rerouted net (base and ECO
       DEFs compared), and whether the listed draws judged each of them; exits 1 while one is
       unjudged
     - two equal DEFs (``ECO_WINDOWS FAIL: the two DEFs have no added component and no rerouted
       net``), and the 900 MHz ECO with the sign-off run's draw alone (70 of 100 windows unjudged);
       since release 1.3's release runs it places each drawn window on drc's own grid (the die's
       width over 20 by its height over 14, read from the draws' clips and markers) and fails on a
       report whose markers do not fit one window with 2 um around it, or have none (both seen on
       copies of a 1.0 GHz sign-off report with one marker moved 100 um, and with the report
       emptied)
   * - eco/nonfinite/eco_paths.py, eco/nonfinite/measure.sh
     - every endpoint's worst path on base and ECO at SS and FF (tests/own/measure_endpoints.tcl),
       the ECO's own paths, the new flops' clock arrival against the flop whose clock net each
       joined, and the hold buffers of both builds; they measure and judge nothing else
     - an output folder without the endpoint files (``ECO_PATHS FAIL: cannot read``)
   * - eco/nonfinite/eco_design.py
     - the ECO's design description, naming the patched copies
     - a folder without the copies (``eco_design: ... is missing``)
   * - eco/nonfinite/handoff_tables.py
     - prints the integration notes' base-against-ECO tables (interface slacks, scan_en, sign-off
       figures) from the two builds' report.json and views read-back logs; it judges nothing
     - a build without its final database (``HANDOFF_TABLES FAIL: build/flow-1000 has no
       final.odb``)
   * - tests/own/four_state.sh with DESIGN_JSON
     - the four-state run above on the RTL files that a design description names, so on the ECO's
       patched copies with DESIGN_JSON=build/flow[-1000]/nonfinite/design.json (CI's ECO lane runs it)
     - a missing description (``FOUR_STATE FAIL: /nonexist lists no RTL files``)
   * - eco/nonfinite/setup_swap.tcl
     - swaps cells on the worst paths under the base's recorded setup slack plus 1 ps to their SLVT
       twins in place, and fails if a path has no cell left to swap or 200 swaps do not suffice
     - not seen to fail: on both grades it found a cell on every path (run 16)
