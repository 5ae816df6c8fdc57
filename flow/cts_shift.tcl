# Clock tree, second session: hold repair in scan shift mode, whose constraints differ at
# the reset and scan ports

source flow/flow_common.tcl
open_stage cts {slow fast} 1 shift

repair_timing -hold -hold_margin 20 -max_utilization 70
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
write_timing_reports cts_shift
save_stage cts
