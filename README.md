# Mealhada-SPMV

Mealhada-SPMV is an eight-lane Sliced-ELLPACK sparse matrix-vector engine, one of 64 identical slices
of a sparse-solver accelerator. It takes one slot of eight nonzeros per cycle from a 256-bit
AXI4-Stream, gathers their x entries from eight SRAM banks through an 8x8 crossbar, multiplies and
accumulates in eight FP32 lanes, and returns each window's results in row order on a 32-bit stream.
It is a flat ASAP7 block at 900 MHz with ten fakeram7_256x32 macros. **It is not signed off:** the
routed block has not yet passed a whole `signoff` run, and the open items are listed below and in
signoff/pending.

![Placement map, cells coloured by unit: the eight lanes in eight colours under their banks, SRAMs black](runs/placement.png)

## Targets and results

| Target (the specification's) | Limit | Measured | Source |
| --- | --- | --- | --- |
| Main clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | setup +77.3 ps at placement; +7.5 ps at global route with the built tree, SS and FF | run 05 |
| Hold, 8 ps uncertainty | 0 | -0.1 ps at global route (FF), before detailed routing | run 05 |
| Equivalence and RTL match of the netlist | proved | equiv and rtl pass on run 05's clock-tree netlist; gatesim 24 of 24 | signoff on run 05, before routing |
| Peak throughput | 8.0 nonzeros per cycle | 8.000 | bench run peak, CI run of commit 51fb2dc |
| Workload cycle count against the model | within 2% | 3,667 against 3,667 (ratio 1.000) | bench run workload, CI run of commit 51fb2dc |
| Gather latency without conflicts | at most 5 cycles | 3 cycles | spmv_gather assertion and tests/unit/gather |
| SLVT share of cells | at most 32% | 0% (LVT and RVT only) | tests/own/slvt_share.py on run 05's placed database |
| Outline | 1.4:1 | die 191.808 x 137.160 um (1.398:1) | run 05 floorplan |
| Starting utilization | 46% | 46.04% | run 05 floorplan |
| Edges, layers, M7 reservation | as planned | held by tests/flow/check_floorplan.tcl | CI, run 05 |
| Static IR drop | within 3% per rail | not measured yet | |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | signoff coverage, CI run of commit 51fb2dc |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (default draw; draw 6 gives 25 of 30) | signoff mutants, CI run of commit 51fb2dc |

## Status

The specification, the reference model, the RTL, the testbench, the constraints and the flow are in
place. The RTL is frozen at commit 3fea47f (runs/05_rtl_freeze.rst): 53,242 synthesized cells, 7,956.5
um2 of standard cells with scan flops and 3,511.2 um2 of macros, which at 46% give a core of 187.488 x
132.840 um. Eight lanes are kept, though seven would come nearer the 48,000-cell estimate, because the
specification's peak goal is 8.0 nonzeros per cycle (runs/00_lane_count.rst).

The bench, coverage and mutant checks pass, equivalence, crossings and gate-level simulation pass on
the netlist with the clock tree, and the design meets setup through global routing with the built
tree (hold is 0.1 ps short at the fast corner there). Detailed routing did not finish: the router's
violations fell from 18,146 to 2,430 and 1,482 over its first three iterations, mostly end-of-line
keep-outs and shorts on M2. The GDS, extraction, power, IR drop, DRC, LVS and the first whole `signoff` run are therefore
the open work, and each stands in signoff/pending. runs/runs.rst has the table of runs and a record
of each.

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
| `make views` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and SDC under build/flow/views |
| `make cases` | regenerates tests/cases from the reference model |

The project's own checks stand beside `signoff` for what it does not measure: the scan shift
simulation through every chain, a four-state Icarus run after reset, the SLVT share, and the floorplan
and scan targets (doc/own_checks.rst, tests/flow/check_floorplan.tcl).

Documents: doc/spec.rst (the specification), doc/interface.rst (ports and registers),
doc/design_review.rst, doc/verification.rst (the test plan), doc/model.rst, doc/own_checks.rst and
doc/integration.rst.
