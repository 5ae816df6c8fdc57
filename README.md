# Mealhada-SPMV

Mealhada-SPMV is an eight-lane Sliced-ELLPACK sparse matrix-vector engine, one of 64 identical slices
of a sparse-solver accelerator. It takes one slot of eight nonzeros per cycle from a 256-bit
AXI4-Stream, gathers their x entries from eight SRAM banks through an 8x8 crossbar, multiplies and
accumulates in eight FP32 lanes, and returns each window's results in row order on a 32-bit stream.
It is a flat ASAP7 block at 900 MHz with ten fakeram7_256x32 macros. **It is not signed off yet.**

![Placement map, cells coloured by unit (lanes in eight colours, SRAMs black)](runs/placement.png)

## Targets and results

| Target (the specification's) | Limit | Measured | Source |
| --- | --- | --- | --- |
| Main clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | WNS +30.9 ps, TNS 0 at placement, ideal clocks | run 03, commit 2ca93a1 |
| Hold at placement | 8 ps uncertainty | +13.3 ps, ideal clocks | run 03 |
| Peak throughput | 8.0 nonzeros per cycle | 8.000 | bench run peak, commit 1453598 |
| Workload cycle count against the model | within 2% | 3,667 against 3,667 (ratio 1.000) | bench run workload, commit 1453598 |
| Gather latency without conflicts | at most 5 cycles | 3 cycles | spmv_gather assertion, tests/unit/gather |
| SLVT share of cells | at most 32% | 0% (LVT and RVT only) | tests/own/slvt_share.py on run 03 |
| Outline | 1.4:1 | die 190.512 x 136.080 um (1.400:1) | run 03, tests/flow/check_floorplan.tcl |
| Starting utilization | 46% | 46.02% | run 03, tests/flow/check_floorplan.tcl |
| Edges | streams west and east, APB, clocks, scan south | held by tests/flow/check_floorplan.tcl | run 03 |
| Layers | signals M1 to M7, every third M7 track free, power M8 and M9 | held by tests/flow/check_floorplan.tcl at placement | run 03 |
| Static IR drop | within 3% per rail | not measured yet | |
| Coverage | 90% lines and branches | 99.7% lines, 99.3% branches | signoff function run, commit 1453598 |
| Mutants | 26 of 30, 14 of 20 in control | 86.7%, 90% | signoff function run |

## Status

The RTL, reference model, testbench, constraints and the flow through placement are complete, and
the design meets timing at placement. The clock tree, routing, GDS and the full sign-off run are the
open work; until `make signoff` gives SIGNOFF PASS, each miss stands in signoff/pending with its figure.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off; it is required), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the ASAP7 kit under
/opt/orfs/flow/platforms/asap7.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model checks, unit benches, the top bench with mutants, the flow through placement with its checks, and the early sign-off on the placed database (.ci/run calls it) |
| `make bench` | the top testbench on the RTL, all twelve runs |
| `make function` | signoff's function group: bench, coverage and mutants |
| `make synth floorplan pdn place` | the flow stages, each saving a database under build/flow |
| `make cases` | regenerates tests/cases from the reference model |

Documents: doc/spec.rst (the specification), doc/interface.rst (ports and registers),
doc/design_review.rst, doc/verification.rst (the test plan), doc/model.rst, doc/own_checks.rst, and
runs/ for the run records.
