# Mealhada-SPMV

Mealhada-SPMV is an eight-lane Sliced-ELLPACK sparse matrix-vector engine, one of 64 identical slices
of a sparse-solver accelerator. It takes one slot of eight nonzeros per cycle from a 256-bit
AXI4-Stream, gathers their x entries from eight SRAM banks through an 8x8 crossbar, multiplies and
accumulates in eight FP32 lanes, and returns each window's results in row order on a 32-bit stream.
It is a flat ASAP7 block with ten fakeram7_256x32 macros in two speed grades with one abstract: the
900 MHz grade (clk at 1.111 ns, the default build) and the 1.0 GHz grade (clk at 1.000 ns, `make ...
GRADE=1000`), each also built with the ECO nonfinite (STATUS bit 6).

The layouts of the current flow are runs 20 (1.0 GHz) and 21 (900 MHz), built from empty folders at
commit f8e24c0 with the flow fixes that followed during the runs; run 20's base, built before the
ECO stage's slew mend, was built again by the current stage byte for byte (runs/19_scan_en_hold.rst).
Their shift constraints time hold from scan_en into the pclk chain and the register file's clock
gate, which releases 1.0 to 1.3 left untimed (design review R34). Each base and each ECO nonfinite on it
gave SIGNOFF PASS with --record. No release run (`make release` of one commit from an empty build)
has been made of them, so the last release is still 1.3 (commit 9fe905e), with the constraint fault
above.

![Routed block of the 900 MHz grade (run 21), cells coloured by unit: the bank row along the north edge, the crossbar band below it, the eight lanes, the west input column and the east column with the permutation unit and result buffers (flow/layout_picture.py; the pictures of earlier releases are runs/layout_release_1.2.png, runs/layout_1000_release_1.2.png and runs/layout_release_1.0.png)](runs/layout.png)

![Routed block of the 1.0 GHz grade (run 20), drawn the same way (runs/layout_1000.png)](runs/layout_1000.png)

## Targets and results

### The 900 MHz grade

Figures are from run 21 (runs/19_scan_en_hold.rst): `signoff run --record` on its build, the own
checks on the same build (tests/signoff.sh), and the rows that name another source. Slacks on paths
through the SRAMs, power and IR drop rest on the SRAM's abstract view, which has a typical corner
only, and are estimates.

| Target (the specification's) | Limit | Measured | Source |
| --- | --- | --- | --- |
| Main clock 900 MHz at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | setup slack at least 0 at 1.111 ns | +62.7 ps at SS, +228.6 at TT, +301.9 at FF (func); +423.8 at SS (shift) | signoff slack, run 21 |
| Hold with 8 ps uncertainty, every mode and corner | at least 0 | +26.5 ps at SS, +20.4 at TT, +10.1 at FF (both modes) | signoff slack, run 21 |
| scan_en hold in mode shift, to clk and to pclk endpoints | at least 0 | clk +100.7 ps at SS, +41.9 at FF; pclk +48.3 at SS, +18.1 at FF | tests/own/views_readback.sh, run 21 |
| APB clock 100 MHz asynchronous, scan shift 100 MHz, modes func and shift | every crossing bounded and listed | crossings 11 of 11, constrained 19 of 19, clocks 16 of 16 | signoff, run 21 |
| Port budgets (610, 500, 440 ps, APB 4 ns, shift 40%) | no easier than specified | sdc 21 of 21; slack per interface in doc/integration.rst | signoff sdc, run 21; tests/own/views_readback.sh |
| Gather latency without conflicts | at most 5 cycles | 3 cycles | spmv_gather assertion and tests/unit/gather |
| SLVT share of cells | at most 32% | 0.18% (113 of 62,380 cells) | tests/own/slvt_share.py, run 21 |
| Outline 1.4:1 at 46% starting utilization, fixed at RTL freeze | 1.4:1, 46%; die 26,300 to 26,320 um2 | die 191.808 x 137.160 um (1.398:1, 26,308.4 um2), 46.04% at floorplan, 50.2% after routing | signoff goals and utilisation, the flow's floorplan log, run 21 |
| Edges, layers M1 to M7, every third M7 track free, M8 and M9 for power | as planned | every target passes on the final database, with each chain's traced order equal to scan_chains.txt; abstract equal to release 1.1's | tests/flow/check_floorplan.tcl, tests/own/lef_compare.py, run 21 |
| Static IR drop, 1.5 mW per SRAM | within 3% per rail | 1.22% (8.5 mV, VSS), 1.11% (VDD) | signoff ir, run 21 (estimate: SRAM abstract) |
| Workload cycle count against the model | within 2% | 3,667 against 3,667 (ratio 1.000) | signoff bench and goals, run 21 |
| Peak throughput | 8 nonzeros per cycle | 8.000 | signoff bench and goals, run 21 |
| Size | about 48,000 placed cells (estimate) | 53,284 synthesized, 62,380 placed, cell area 8,890.1 um2 (the estimate was low, runs/00_lane_count.rst) | signoff size and placement, run 21 |
| Router, DRC, LVS | no marker, no class of error beyond a stock block's | router 0; drc 0 markers in judged rules on 56 of 280 windows; lvs pass | signoff routing, drc, lvs, run 21 |
| Slew and capacitance at every corner | within the Liberty limits (320 ps) | slew 269.3 ps at SS at most, 0 pins over, after the ECO stage buffered one scan-joint net (design review R36) | signoff electrical, run 21 |
| Equivalence and RTL match | proved | equiv and rtl pass; gatesim 24 of 24 on the synthesized and final netlists | signoff, run 21 |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 99.7% and 99.3%; 28 of 30 and 19 of 20 | signoff coverage and mutants, run 21 |
| Power on the workload | reported | 64.7 mW at TT (40.6 mW in the SRAMs, 7.6 clock, 1.4 leakage) | signoff power, run 21 (estimate: SRAM abstract) |
| Scan shift through every chain, four-state run after reset | pass | eight chains, 9,933 flops, no error on the final database; no control output unknown | tests/own, run 21 |

### The 1.0 GHz grade

Figures are from run 20 (runs/19_scan_en_hold.rst), from the same sources. Rows not listed are as
for the 900 MHz grade, with the same source in run 20: outline, edges and layers (the abstract equals
release 1.1's), the APB and scan clocks, the port budgets, gather latency, the scan shift and the
four-state run.

| Target of the 1.0 GHz grade | Limit | Measured | Source |
| --- | --- | --- | --- |
| Setup, func, 1.000 ns, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | at least 0 at SS, TT and FF | +7.2 ps at SS, +125.5 at TT, +184.0 at FF (func); +325.1 at SS (shift) | signoff slack, run 20 |
| Hold with 8 ps uncertainty, both modes, every corner | at least 0 | +23.3 ps at SS, +18.8 at TT, +10.6 at FF (both modes) | signoff slack, run 20 |
| scan_en hold in mode shift, to clk and to pclk endpoints | at least 0 | clk +64.6 ps at SS, +35.8 at FF; pclk +71.1 at SS, +29.0 at FF | tests/own/views_readback.sh, run 20 |
| period_ns of the grade | at most 1.000 ns | 1.0 (the fault that times the build at 1111 ps is caught by sdc) | signoff goals and faults, run 20 |
| Locked bench at +period_ns=1.0 | every run passes, workload within 2% of the model, 8 nonzeros per cycle, coverage and mutant bars | the 12 runs pass (bench 16 of 16 items); 3,667 cycles against 3,667; 8.000; lines 99.7%, branches 99.3%; mutants 28 of 30 and 19 of 20 | signoff bench, goals, coverage, mutants, run 20 |
| SLVT share of cells | at most 32%, only where paths need it | 0.39% (245 of 62,998 cells), chosen by the repair on failing paths | tests/own/slvt_share.py, run 20 |
| Static IR drop, 1.5 mW per SRAM | within 3% per rail | 1.11% (7.8 mV, VDD), 1.06% (VSS) | signoff ir, run 20 (estimate: SRAM abstract) |
| Router, drc (judged rules), LVS, equivalence, crossings | 0, 0, pass, pass, pass | 0; 0 markers on 56 of 280 windows; pass; pass; 11 of 11 | signoff, run 20 |
| Slew and capacitance at every corner | within the Liberty limits (320 ps) | slew 288.7 ps at SS at most, 0 pins over | signoff electrical, run 20 |
| Cells | within the locked ceiling (144,000 in size, 96,000 planned) | 53,284 synthesized, 62,998 placed, cell area 8,945.0 um2, 50.5% utilization | signoff size and placement, run 20 |
| Power on the workload at TT at 1.000 ns | reported | 70.2651 mW (internal 44.969, switching 8.936, leakage 1.360; clock 8.569, sequential 10.616, combinational 7.804, SRAMs 43.276) | signoff power, run 20 (estimate: SRAM abstract) |
| Clock insertion delay, skew, port skew | reported | mean arrival 264.2 / 194.8 / 156.2 ps at SS / TT / FF; clock skew 74.1 ps; port skew 32.5 ps in func at SS (limit 50.0) | signoff clocks, run 20; doc/integration.rst |

### The ECO nonfinite on runs 20 and 21

The ECO nonfinite adds STATUS bit 6 (W1C, set when a result sent on m_res has an exponent field of
all ones) in 19 hand-mapped cells on each grade's routed base, without moving or removing a base
cell (eco/nonfinite, section Release 1.3). `make eco_signoff` makes and signs it off on the base of
the current flow. Each ECO'd block keeps its base's abstract.

![Routed 1.0 GHz block with the ECO nonfinite (run 20), drawn by eco/nonfinite/picture.py from its final DEF: the ECO's 19 cells are ringed in red, four in the permutation column and 15 in the APB and CDC area](runs/layout_1000_nonfinite.png)

| Target (the specification's), ECO'd block | Limit | 1.0 GHz grade, run 20 | 900 MHz grade, run 21 | Source |
| --- | --- | --- | --- | --- |
| Sign-off of the ECO'd block | SIGNOFF PASS | SIGNOFF PASS mealhada_spmv-1000-nonfinite, 30 passed, frozen 7 of 7, goals 11 of 11, faults 7 of 7 | SIGNOFF PASS mealhada_spmv-nonfinite, 30 passed, frozen 7 of 7, goals 10 of 10, faults 6 of 6 | signoff run --record |
| Setup, func, SS, at least the base's recorded slack | at least 0, and no worse than the base | +21.845 ps (base +7.229; one SLVT swap, 7.3 to 23.2 ps) | +71.82 ps (base +62.677; one SLVT swap, 62.7 to 71.8 ps) | signoff slack and goals |
| Hold, every mode and corner | at least 0 | +11.067 ps (base +10.577) | +9.318 ps (base +10.095) | signoff slack |
| Base left in place | no cell moved or removed, ports, pins, outline, M8 and M9 unchanged | 0 moved, 0 removed, 19 added, 120 nets rerouted; frozen 7 of 7 | 0 moved, 0 removed, 19 added, 110 nets rerouted; frozen 7 of 7 | signoff goals and frozen |
| Size, power, IR drop | reported | cell area 8,947.79 um2 (base 8,945.03), 70.2701 mW (70.2651), IR 1.11% (1.11%) | cell area 8,892.82 um2 (base 8,890.07), 64.6861 mW (64.6817), IR 1.22% (1.22%) | signoff placement, power, ir |
| Own checks on the ECO'd build | pass | 7 of 7 (views READBACK PASS, abstract equal to release 1.1's) | 7 of 7 (views READBACK PASS, abstract equal to release 1.1's) | tests/signoff.sh with ECO=nonfinite |
| drc on the windows that the ECO touched (R30) | every touched window judged, no marker | not met: the sign-off draw alone (0 judged markers) judged 26 of the 87 touched windows | not met: the sign-off draw alone (0 judged markers) judged 28 of the 89 touched windows | signoff drc, eco/nonfinite/eco_windows.py |

## Status

The RTL is frozen at commit 3fea47f (runs/05_rtl_freeze.rst); the changes since are the ECO
nonfinite's patch (eco/nonfinite/rtl.patch, applied to copies) and the lane assertion of f8e24c0,
which is not synthesized. The statement of work accepts six to eight lanes after trial synthesis.
Eight are kept, because they give the most throughput per cell (8.0 nonzeros per cycle on a 256-row
window, against 6.4 with seven lanes and 5.8 with six) and fill whole groups, and the planned size
was corrected to the measured counts (runs/00_lane_count.rst).

The flow repairs hold by endpoint class at the clock tree and at global route in both modes, with
the chains re-stitched by leaf of the tree, and its ECO stage on the routed database mends hold,
setup and slew from the extracted wires before the final database (runs/10_closure_run.rst,
runs/13_recovery_attempts.rst, runs/19_scan_en_hold.rst). In runs 20 and 21 the ECO stage found work
in both grades: one hold buffer at 1.0 GHz (mode shift), and at 900 MHz 32 hold buffers and one
slew buffer, whose route peaked at 29.0 GB.

Open (both grades unless named):

- No release run of runs 20 and 21's flow has been made; the last release, 1.3, has the shift
  constraint fault R34.
- The Liberty views are planning views only. write_timing_model takes clock-to-output arcs from the
  late analysis alone and sets derates aside, so their error against the netlist with the SPEF is
  measured and optimistic (doc/integration.rst); no early Liberty was written. Top-level sign-off
  must use the final netlist with the SPEF.
- drc judged signoff's sample of 56 of the die's 280 windows on each build; no further draws were
  made on runs 20 and 21, so R30 (every window that the ECO nonfinite touched judged) is not met
  on them either.
- The ECO stage's fallback for endpoints that hold repair leaves, and its retry after DRT-1231, have
  not met a case that needs them.
- Paths through the SRAMs, power and IR drop rest on the SRAM's typical-only abstract view and are
  estimates.
- The x load and matrix input columns are clocked after the mean at SS, so their data inputs keep
  many hold buffers (about 2,340 in release 1.1; not counted on runs 20 and 21).
- The weaknesses of the testbench listed in doc/verification.rst stand, among them the three mutants
  that survive signoff's draw (28 of 30 and 19 of 20 caught), at 1.111 and at 1.000 ns. The new
  benches of the early-TLAST case (tests/unit/framing, the lane unit bench) are outside signoff's
  bench, coverage and mutant checks.
- The 1.0 GHz grade's fault that times it at 1111 ps makes the faults check run the sdc check twice
  more: 1,763 s of run 20's 2,684 s sign-off.
- The own checks' four-state bench runs clk at 1.111 ns in both grades; it is zero-delay, so the
  period changes nothing that it checks.

runs/runs.rst has the table of runs and a record of each.

## Release 1.3

Release 1.3 is made: runs 18 and 19 (commit 9fe905e) gave, for each grade, SIGNOFF PASS with
--release for the base and then for the ECO'd block, each with its record of 21 figures matched
and an empty pending list, and the own checks passed on every one of the four builds. One target of
the ECO is not met: R30's extra drc draws did not reach two of the windows that the ECO touched in
each grade (see the table and the open items).

Release 1.3 adds STATUS bit 6, `nonfinite` (W1C, set when a result sent on m_res has an exponent
field of all ones), to both grades as a functional ECO on each grade's released database; the base
of each grade stays as released (doc/spec.rst, doc/interface.rst, doc/design_review.rst R27 to R33).
eco/nonfinite holds the RTL, bench and model changes as patches applied to copies in the ECO's
folder (build/flow/nonfinite, build/flow-1000/nonfinite), the ECO script (19 hand-mapped cells, no
base cell moved or removed but fillers, the four new flops stitched into the scan chains), an
in-place SLVT swap back to the base's recorded setup slack, and its make file. `make release` signs
off the base and then its ECO, as mealhada_spmv[-1000]-nonfinite. What the top level must know
(STATUS bit 6, four more scan flops, the SDC's reference pin, the APB inputs' hold) is in
doc/integration.rst, section "Release 1.3: the ECO nonfinite".

The release runs are runs 18 and 19 (runs/18_release_1.3.rst), `make release GRADE=1000` and then
`make release` of commit 9fe905e, each from an empty build folder, one after the other so that no two
detailed routes ran at once. Each base's final DEF is its release 1.2 layout (the layout pictures
drawn from them are runs/layout_1000_release_1.2.png and runs/layout_release_1.2.png byte for byte), and each base signed off
with --release against its recorded rows before its ECO was made.

![Routed 1.0 GHz block of release 1.3 (run 18), drawn by eco/nonfinite/picture.py from its final DEF with flow/layout_picture.py's colours: the ECO's 19 cells are ringed in red, four in the permutation column and 15 below lane 4 in the APB and CDC area](runs/layout_1000_nonfinite_release_1.3.png)

![Routed 900 MHz block of release 1.3 (run 19), drawn the same way (runs/layout_nonfinite_release_1.3.png)](runs/layout_nonfinite_release_1.3.png)

| Target (the specification's), ECO'd block | Limit | 1.0 GHz grade, run 18 | 900 MHz grade, run 19 | Source |
| --- | --- | --- | --- | --- |
| Sign-off of the ECO'd block | SIGNOFF PASS with --release, nothing pending | SIGNOFF PASS mealhada_spmv-1000-nonfinite, 31 passed, record 21 of 21, faults 7 of 7 | SIGNOFF PASS mealhada_spmv-nonfinite, 31 passed, record 21 of 21, faults 6 of 6 | signoff run --release |
| Setup, func, SS, at least the base's recorded slack | at least 0, and no worse than the base | +3.768 ps (base +2.083) | +78.163 ps (base +72.727) | signoff slack and goals |
| Hold, every mode and corner | at least 0 | +9.528 ps (base +9.460) | +10.182 ps (base +9.892) | signoff slack |
| Base left in place | no cell moved or removed, ports, pins, outline, M8 and M9 unchanged | 0 moved, 0 removed, 19 added, 102 nets rerouted; frozen 7 of 7 | 0 moved, 0 removed, 19 added, 106 nets rerouted; frozen 7 of 7 | signoff goals and frozen |
| Size, power, IR drop | reported | cell area 8,940.82 um2 (base 8,938.06), 70.1645 mW (70.1593), IR 1.01% (1.01%) | cell area 8,908.06 um2 (base 8,905.30), 64.7248 mW (64.7202), IR 1.11% (1.11%) | signoff placement, power, ir |
| Bench, coverage and mutants on the patched RTL | as the base's bars | the 12 runs pass (bench 16 of 16) with the patched cases (24, nonfinite and nonfinite_traffic among them); lines 99.7%, branches 99.3%; mutants 28 of 30 and 19 of 20 | the same: 12 runs, bench 16 of 16; 99.7% and 99.3%; 28 of 30 and 19 of 20 | signoff bench, coverage, mutants |
| Own checks on the ECO'd build | pass | 7 of 7 (views READBACK PASS, abstract equal to release 1.1's); four-state on the patched RTL FOUR_STATE PASS | 7 of 7; FOUR_STATE PASS on the patched RTL | tests/signoff.sh with ECO=nonfinite; tests/own/four_state.sh |
| drc on the windows that the ECO touched (R30) | every touched window judged, no marker | not met: the sign-off draw and 33 more, 0 judged markers in each; 89 of 91 touched windows judged, (14,9) and (18,1) not | not met: the sign-off draw and 18 more, 0 judged markers in each; 100 of 102 touched windows judged, (2,1) and (18,1) not | eco/nonfinite/drc_draws.sh and eco_windows.py |

Open for release 1.3:

- R30 is not met on either grade: after the sign-off draw and 33 more draws at 1.0 GHz and 18 more
  at 900 MHz (all with 0 judged markers), two windows that the ECO touched in each grade were judged
  by no draw, among them (18,1), which holds only decap and tap cells and the ECO's new wire
  u_permute.eco_nonfinite_qn, and was drawn in none of the 53 draws of the two builds. The router
  (0 markers) and signoff's routing check (0 violations, 0 shorts) saw those wires; the deck's rules
  did not (runs/18_release_1.3.rst).
- flow/drc_windows.py places the draws' windows on a 10 um grid from the origin, while drc's own
  windows are the die's width over 20 by its height over 14 (9.590 x 9.797 um), as the draws' clips
  and markers show; so the window counts that the records of releases 1.0 to 1.2 give (about 184
  and 181 of 280) are estimates with that error too. They were not counted again, since those
  draws' folders are gone. eco/nonfinite/eco_windows.py uses drc's grid.
- In the draws of runs 18 and 19, windows with few logic cells (over the SRAM row, east of x = 182
  um, the bottom row, and the decap-only corner in the south-east) were drawn far less often than
  the others; how signoff chooses its windows was not read, so the draws needed to reach a given
  window cannot be foretold.
- The ECO'd blocks' port slacks move by a few picoseconds against the bases' (the SDC's reference
  register changed), and the APB inputs' hold at FF is +16.0 ps at 900 MHz and +13.6 ps at 1.0 GHz
  (bases +21.1 and +20.3 ps); doc/integration.rst gives every figure.
- Every open item of release 1.2 (Status) holds for the ECO'd blocks too. The same three mutants
  (the same statements of spmv_fmul, spmv_cdc and spmv_fadd) survive on the patched RTL.

## Release 1.2

Release 1.2 is made. It adds the 1.0 GHz grade and keeps the 900 MHz grade as released. Runs 14 and
15 (runs/16_release_1.2.rst) are the release runs, each in a clean checkout of commit 5b3a9b9 with
build/ linked to an empty folder: first `make release GRADE=1000`, then `make release` with nothing
on the command line, both with the 14 threads of flow/flow.mk. The second began once the first had
written its views, so that their detailed routes did not overlap; the first's sign-off shared the
machine with the second's early stages.

- Run 14, the 1.0 GHz grade: SIGNOFF PASS mealhada_spmv-1000, 30 passed (frozen, antenna, rebuilt and
  levels not applicable); the record check matched 21 of 21 items of the grade's rows in runs/signoff.csv (written by run 13). The
  own checks passed on its build, with the abstract equal to release 1.1's. Its final DEF is byte for
  byte run 13's.
- Run 15, the 900 MHz grade: SIGNOFF PASS mealhada_spmv, 30 passed (frozen, antenna, rebuilt and levels
  not applicable); the record check matched 21 of 21 items of run 11's record. The own checks passed on its build. Its final DEF
  is byte for byte run 12's (release 1.1), as the plan requires, so every figure of the 900 MHz
  grade in this README and in doc/integration.rst is release 1.1's.
- signoff/pending is empty.

| Figure | Release 1.1, 900 MHz (run 12; run 15 equal) | Release 1.2, 1.0 GHz (run 14) |
| --- | --- | --- |
| clk period, func | 1.111 ns | 1.000 ns |
| Setup, func, SS / TT / FF | +72.7 / +207.0 / +273.0 ps | +2.1 / +123.9 / +182.0 ps |
| Hold, SS / TT / FF, both modes | +26.2 / +20.5 / +9.9 ps | +21.5 / +18.2 / +9.5 ps |
| Placed cells, cell area | 62,600, 8,905.3 um2 | 62,945, 8,938.1 um2 |
| Hold buffers | 4,604 | 4,753 |
| SLVT share | 0.18% (110 cells) | 0.51% (319 cells) |
| Power on the workload at TT (leakage, clock) | 64.7202 mW (1.35870, 7.63309) | 70.1593 mW (1.36086, 8.47226) |
| Static IR drop, worst rail | 1.11% | 1.01% |
| Clock mean arrival SS / TT / FF, port skew | 266.3 / 196.3 / 157.4 ps, 37.1 ps | 266.5 / 196.7 / 157.9 ps, 40.4 ps |
| Skew between registers that talk at SS, largest (mean, 99%) | 58.7 ps (3.6, 41.4) | 55.3 ps (3.5, 45.6) |
| Workload: cycles (model), time | 3,667 (3,667), 4,072.9 ns | 3,667 (3,667), 3,666.0 ns |
| Wire, vias | 356,397 um, 638,808 | 358,016 um, 642,217 |
| Wall time of `make release`; detailed route | 68 min; 1,334 s at 26.6 GB | 85 min (53 to the views, 31 of sign-off, 20 of it the faults check); 1,335 s at 26.8 GB |

Hold buffers and skew are from tests/own/measure_build.sh on each build (run 12's figures in
runs/14_release_run.rst, run 14's in runs/16_release_1.2.rst).

Releases 1.0 and 1.1 stay made. Release 1.1 is rebuilt from a checkout of f7d4dc1 (its record is run
11's rows, which main keeps unchanged) or, with the same layout, as the 900 MHz grade of main;
release 1.0 from a checkout of 55123f6.

## Release 1.1

Release 1.1 is made. It is run 12 (runs/14_release_run.rst): `make release` in a clean checkout of
commit f7d4dc1, with build/ linked to an empty folder and no variable on the command line (14
threads from flow/flow.mk), 68 minutes in all. It is release 1.0's block, RTL, outline, pins,
macros, mode SDC and locked limits, with the flow's clock-tree and hold work changed:

- SIGNOFF PASS mealhada_spmv: 30 passed; not applicable: frozen, antenna, rebuilt, levels. The
  record check matched all 21 figures of run 11's record, so runs/signoff.csv was not written
  again.
- The own checks passed on the same build: floorplan and scan targets, scan shift, four-state run,
  SLVT share and the read-back of every view; tests/own/measure_build.sh then ran the floorplan check
  with the chain order and the scan shift on cts.odb as well, and measured the figures below.
- signoff/pending is empty.

Run 09 (runs/12_hold_baseline.rst) measured release 1.0's build with the scripts that judge 1.1.
Of its 12,381 hold buffers, 7,594 served SI pins alone: the flow repaired every endpoint to 20 ps at
the clock tree and at global route, and a flop-to-SI path on one leaf has about 20 ps before repair.
Release 1.1's flow re-stitches the chains by leaf of the tree before any timing repair, repairs hold
by endpoint class with margins sized from each class's measured shift between stages
(flow/hold_margins.tcl), and hangs each SRAM's clock buffer a level higher in the tree. Run 10 B
(runs/13_recovery_attempts.rst) was that flow built stage by stage; run 12 repeats it from an empty
folder, with the same final DEF byte for byte and the same figures:

| Figure | Release 1.0 (runs 08, 09) | Release 1.1 (run 12) | Target of 1.1 |
| --- | --- | --- | --- |
| Hold buffers on the final database | 12,381 | 4,604 | at most 6,190 |
| Placed cells, cell area | 70,360, 9,468.3 um2 | 62,600, 8,905.3 um2 | area below 1.0's |
| Power on the workload at TT | 65.2249 mW | 64.7202 mW | not above 1.0's |
| Leakage, clock power | 1.35929, 7.63838 mW | 1.35870, 7.63309 mW | neither above 1.0's |
| Skew between registers that talk, SS, largest (mean, 99%) | 64.7 ps (3.6, 32.4) | 58.7 ps (3.6, 41.4) | largest below 1.0's |
| Setup, func, SS | +48.5 ps | +72.7 ps | at least +40 ps |
| Hold, SS / TT / FF, both modes | +9.8 / +14.4 / +11.5 ps | +26.2 / +20.5 / +9.9 ps | at least 0 |
| Router, drc (judged rules) | 0, 0 | 0, 0 | as 1.0 |
| Wire, vias | 364,405 um, 676,863 | 356,397 um, 638,808 | |
| Wall time of `make release`, detailed route | 85 min; 1,931 s at 27.0 GB | 68 min; 1,334 s at 26.6 GB | |

The release's figures are those in the tables above and in doc/integration.rst, which carries run
12's figures. Release 1.1 has the qualifications listed under Open above.

## Release 1.0

Release 1.0 is made. It is run 08 (runs/11_release_run.rst): `make release` in a clean checkout of
commit 55123f6, with build/ linked to an empty folder and no variable on the command line, so that
every OpenROAD stage ran with the 14 threads that flow/flow.mk fixes. It built every stage to the GDS
and the views, ran `signoff run --release`, which compared the figures with runs/signoff.csv (run
07's record, since replaced by run 11's) and allows no open item, and ran the project's own checks on
the same build:

- SIGNOFF PASS mealhada_spmv: 30 passed; not applicable: frozen, antenna, rebuilt, levels. The
  record check matched all 21 recorded figures.
- The own checks passed: floorplan and scan targets, scan shift, four-state run, SLVT share and the
  read-back of every view.
- signoff/pending was empty.

Release 1.0's figures are in runs/11_release_run.rst, with its layout picture in
runs/layout_release_1.0.png. The commits after 4b1198e change the flow for release 1.1, so release
1.0 is rebuilt from a checkout of 55123f6, not from main; that checkout holds its own record (run
07's runs/signoff.csv), against which its `make release` compares.

## Using the repository

Tools: the machine's `signoff` command, which is the project's sign-off and is required, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the ASAP7 kit under
/opt/orfs/flow/platforms/asap7.

| Command | What it does |
| --- | --- |
| `make ci` | the test command that .ci/run calls: model checks, unit benches, the top bench with coverage and mutants, the flow through placement with the floorplan and scan checks, and the early sign-off on the placed database |
| `make signoff` | every stage to GDS and the hand-off views, the `signoff` run with --record on the routed block, and the project's own checks on the same build |
| `make release` | as `make signoff`, with `signoff run --release`, which compares the figures with runs/signoff.csv and allows no open item; then the ECO nonfinite on that base and its own `signoff run --release` (release 1.3) |
| `make bench` | the top testbench on the RTL, all twelve runs |
| `make function` | signoff's function group: bench, coverage and mutants |
| `make synth floorplan pdn place cts global_route route eco final gds` | the flow stages, each saving a database under build/flow |
| `make eco` | the ECO stage on the routed database (slew buffers, hold buffers and setup repair from the extracted wires, incremental routing, and a check of every mode and corner), in the chain to final |
| `make layout_picture` | runs/layout.png from the final DEF (flow/layout_picture.py) |
| `make views` | GDS, LEF, Liberty (slow, typical, fast), the final netlist and the netlist without scan, SPEF and SDC under build/flow/views |
| `make ... GRADE=1000` | any target above at the 1.0 GHz grade: clk at 1.000 ns, build folder build/flow-1000, sign-off name mealhada_spmv-1000 (report build/signoff/mealhada_spmv-1000, own checks build/signoff_checks-1000), pictures runs/placement_1000.png and runs/layout_1000.png; without GRADE every target is the 900 MHz grade's |
| `make eco_sources`, `make eco_function`, `make eco_views`, `make eco_signoff` | the ECO nonfinite at the selected grade: patched copies and cases, signoff's function group on them, the ECO on the routed base to the views, and the variant's sign-off with the own checks |
| `make cases` | regenerates tests/cases from the reference model |
| `eco/nonfinite/drc_draws.sh GRADE FIRST LAST [PARALLEL]` | more drc draws (--seed FIRST to LAST, each with its own --out) on the grade's ECO'd build, then eco_windows.py on all of them |
| `python3 eco/nonfinite/eco_windows.py BASE_DEF ECO_DEF OUT...` | the drc windows that the ECO touched (added cells, changed wires) and whether the listed draws judged each; fails while one is unjudged |
| `python3 eco/nonfinite/handoff_tables.py GRADE BASE_FLOW ECO_FLOW` | the integration notes' base-against-ECO tables from the two builds' sign-off reports and views read-back logs |
| `$PYTHON_EXE eco/nonfinite/picture.py BASE_DEF ECO_DEF PNG [WIDTH]` | the layout picture of an ECO'd block with the ECO's cells ringed |
| `python3 flow/drc_windows.py OUT...` | estimates which windows of the die the drc draws of signoff runs (their --out folders) reached, on a 10 um grid that is not drc's own (eco_windows.py's docstring); it judges nothing |
| `openroad -exit tests/own/hold_buffers.tcl` | counts and classes the hold buffers of a database (HOLD_BUFFERS_DB) |
| `openroad -exit tests/own/measure_endpoints.tcl`, `python3 tests/own/endpoint_classes.py` | every endpoint's worst hold and setup path at one corner and mode; hold endpoints by class, their shift between stages, and skew between registers that talk |
| `openroad -exit tests/own/clock_tree.tcl` | the clock trees' structure and arrivals on a routed database |
| `tests/own/measure_build.sh FLOW_DIR OUT` | the four scripts above on a routed build as the run records use them, with the floorplan check on cts.odb and final.odb and the scan shift on cts.odb (GRADE=1000 for the fast grade's build) |
| `python3 tests/own/lef_compare.py compare tests/cases/release_1.1_abstract.json LEF` | the abstract of either grade against release 1.1's: outline, pins and their shapes, obstructions |

Every OpenROAD stage runs with 14 threads, fixed in flow/flow.mk (THREADS) and not taken from the
machine, since placement and detailed routing depend on the thread count: a build at another count
is another layout, and its figures would not match runs/signoff.csv. A full build needs a machine
with 14 cores or more to run at the recorded speed (fewer cores give the same layout, more slowly)
and at least 32 GB of memory: detailed routing peaked at 27.3 GB in run 07, 27.0 GB in run 08 and
26.6 GB in run 12, and the ECO stage's routing round at 29.2 GB in run 20. Two builds on one 48 GB
machine must never route at the same time (the ECO stage routes too): in run 20 the kernel killed
an ECO route that overlapped the other grade's detailed route. Run 12 (runs/14_release_run.rst), main's flow, took 56 minutes from synthesis to
the views, 22 of them in detailed routing, and the sign-off with the own checks 12 minutes more, on
a 15-core machine with nothing else running; run 08 (release 1.0) took 62 and 23 minutes. The
1.0 GHz grade's release run (run 14) took 53 minutes to the views and 31 minutes of sign-off, 20 of
them in the faults check, whose planted period times the design twice more. Detailed
routing of the same layout took 36 minutes in run 10 while other builds shared the machine.

The project's own checks stand beside `signoff` for what it does not measure: the scan shift
simulation through every chain, a four-state Icarus run after reset, the SLVT share, the floorplan
and scan targets, the read-back of every hand-off view, and the abstract against release 1.1's
(doc/own_checks.rst, tests/flow/check_floorplan.tcl, tests/own/views_readback.sh,
tests/own/lef_compare.py). All but the read-back have a planted fault in the sign-off configuration,
which the signoff command's faults check applies; the 1.0 GHz grade has one more, which times its
build at 1111 ps.

Documents: doc/spec.rst (the specification), doc/interface.rst (ports and registers),
doc/design_review.rst, doc/verification.rst (the test plan), doc/model.rst, doc/own_checks.rst and
doc/integration.rst.
