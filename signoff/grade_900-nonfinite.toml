# The ECO nonfinite (STATUS bit 6) on the 900 MHz grade's routed base (build/flow/final.odb).
# The build folder build/flow/nonfinite holds the patched sources, the patched RTL's netlist, the
# ECO'd database and its views (eco/nonfinite/eco.mk).
name = "mealhada_spmv-nonfinite"
design = "$flow/design.json"

[vars]
flow = "build/flow/nonfinite"
base = "build/flow"
period_ps = "1111"

# The base stays as it is: no cell moved or removed, the same ports, pins and outline. The
# power layers M8 and M9 must not change; the grid below them and the free M7 tracks are held by
# the grid, IR and floorplan checks, and every signal layer carries the rerouted nets.
[frozen]
start = "$base/final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 300

# No worse than the base's recorded setup slack (runs/signoff.csv, mealhada_spmv)
[[goal]]
figure = "setup_slack_ns"
min = 0.062677

# A patched RTL with bit 6 never set must fail the patched bench
[[fault]]
name = "nonfinite_not_cleared"
build = "python3 eco/nonfinite/break_nonfinite.py $flow/rtl/spmv_apb.sv"
fails = "bench"
