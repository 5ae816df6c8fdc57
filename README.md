# Mealhada-SPMV

Mealhada-SPMV is an eight-lane Sliced-ELLPACK sparse matrix-vector engine, one of 64 identical slices
of a sparse-solver accelerator. It takes one slot of eight nonzeros per cycle from a 256-bit
AXI4-Stream, gathers their x entries from eight SRAM banks through an 8x8 crossbar, multiplies and
accumulates in eight FP32 lanes, and returns each window's results in row order on a 32-bit stream.
It is a flat ASAP7 block at 900 MHz with ten fakeram7_256x32 macros. **It is not signed off yet:**
see Status below and signoff/pending.

![Routed layout of run 06, M2 to M7: the bank row along the north edge, the eight lanes below it, the result buffers on the east edge](runs/layout.png)

## Targets and results

Figures are from the whole `signoff run` on run 06 (runs/signoff.csv, runs/08_routed_signoff.rst)
unless the source says otherwise.

| Target (the specification's) | Limit | Measured | Source |
| --- | --- | --- | --- |
| Main clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | setup +58.2 ps at SS, +240.3 at TT, +313.5 at FF (func); +440.9 at SS in shift mode | signoff slack, run 06 |
| Hold, 8 ps uncertainty, every corner and mode | 0 | +6.2 ps at SS, +6.9 at TT, +0.1 at FF (both modes) | signoff slack, run 06 |
| Router and layout checks | no marker | router 0 markers, drc 0 markers in judged rules on 56 of 280 windows, lvs pass | signoff routing, drc, lvs, run 06 |
| Equivalence and RTL match of the netlist | proved | equiv and rtl pass on the routed netlist; gatesim 24 of 24 runs on the synthesized and routed netlists | signoff, run 06 |
| Peak throughput | 8.0 nonzeros per cycle | 8.000 | bench run peak |
| Workload cycle count against the model | within 2% | 3,667 against 3,667 (ratio 1.000) | bench run workload |
| Gather latency without conflicts | at most 5 cycles | 3 cycles | spmv_gather assertion and tests/unit/gather |
| Static IR drop, 1.5 mW per SRAM | within 3% per rail | 1.01% (7.0 mV) | signoff ir, run 06 (estimate: SRAM abstract) |
| Power on the workload | reported | 64.7 mW at TT (40.6 mW in the SRAMs, 7.6 mW clock, 1.4 mW leakage) | signoff power, run 06 (estimate: SRAM abstract) |
| SLVT share of cells | at most 32% | 0.17% (108 of 62,190 cells) | tests/own/slvt_share.py on run 06's final DEF |
| Outline | 1.4:1 | die 191.808 x 137.160 um (1.398:1) | run 06 floorplan |
| Starting utilization | 46% | 46.04% at floorplan, 50.2% after routing | run 06 |
| Edges, layers, M7 reservation | as planned | every target passes, M7 reserved tracks free of 23,530 M7 shapes | tests/flow/check_floorplan.tcl on run 06's final database |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | signoff coverage, run 06 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (default draw) | signoff mutants, run 06 |

## Status

The RTL is frozen at commit 3fea47f (runs/05_rtl_freeze.rst): 53,242 synthesized cells, 7,956.5
um2 of standard cells with scan flops and 3,511.2 um2 of macros, which at 46% give a core of 187.488 x
132.840 um. The statement of work accepts six to eight lanes after trial synthesis. Eight are kept,
because they give the most throughput per cell (8.0 nonzeros per cycle on a 256-row window, against
6.4 with seven lanes and 5.8 with six) and fill whole groups, and the planned size was corrected to
the measured counts (runs/00_lane_count.rst).

The routed block of run 06 passes the whole `signoff run` (SIGNOFF PASS, 28 checks passed and six
not applicable, recorded in runs/signoff.csv) and the project's own checks on the same final
database: scan shift through all eight chains, the four-state run on the final netlist, the SLVT
share and the floorplan and scan targets. The floorplan script first stopped on the routed database
(it read wires with a method that odb does not have) and passed once fixed, on the same database.
`make signoff` has not yet been run in one piece from a clean checkout, which is what sign-off
requires, so the block is not declared signed off.

Hold is met by a hair at the fast corner (+0.1 ps), and the flow's own timing, which loads both
corners in one session, still sees -4.5 ps on scan inputs. The first ECO design, which routed its
repairs again, failed (runs/08_routed_signoff.rst), and the threshold-swap ECO that replaced it
stands outside the chain. More hold margin before routing is the next closure step. The worst
setup path (+58.2 ps at SS) runs from lane 2's res_valid to lane 5's clock-gate enable, and the worst
hold path (+0.1 ps at FF) from scan_in[4] to a flop of the matrix input stage (runs/08_routed_signoff.rst).

runs/runs.rst has the table of runs and a record of each.

## Using the repository

Tools: the machine's `signoff` command, which is the project's sign-off and is required, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the ASAP7 kit under
/opt/orfs/flow/platforms/asap7.

| Command | What it does |
| --- | --- |
| `make ci` | the test command that .ci/run calls: model checks, unit benches, the top bench with coverage and mutants, the flow through placement with the floorplan and scan checks, and the early sign-off on the placed database |
| `make signoff` | every stage to GDS and the hand-off views, the `signoff` run on the routed block, and the project's own checks on the same build |
| `make bench` | the top testbench on the RTL, all twelve runs |
| `make function` | signoff's function group: bench, coverage and mutants |
| `make synth floorplan pdn place cts global_route route final gds` | the flow stages, each saving a database under build/flow |
| `make eco` | the hold ECO by threshold swaps on the routed database (outside the chain to final) |
| `make layout_picture` | runs/layout.png from the GDS |
| `make views` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and SDC under build/flow/views |
| `make cases` | regenerates tests/cases from the reference model |

The project's own checks stand beside `signoff` for what it does not measure: the scan shift
simulation through every chain, a four-state Icarus run after reset, the SLVT share, and the floorplan
and scan targets (doc/own_checks.rst, tests/flow/check_floorplan.tcl).

Documents: doc/spec.rst (the specification), doc/interface.rst (ports and registers),
doc/design_review.rst, doc/verification.rst (the test plan), doc/model.rst, doc/own_checks.rst and
doc/integration.rst.
