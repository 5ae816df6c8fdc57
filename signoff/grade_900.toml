# The 900 MHz grade (1.111 ns), the default: the bare name mealhada_spmv, its rows
# in runs/signoff.csv, design.json and the build folder build/flow (flow/flow.mk, GRADE=900).
design = "design.json"

[vars]
flow = "build/flow"
period_ps = "1111"
