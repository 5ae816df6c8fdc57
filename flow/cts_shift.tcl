# Clock tree, second session: hold repair in scan shift mode, whose constraints differ at
# the reset and scan ports

source flow/flow_common.tcl
source flow/hold_margins.tcl
source flow/endpoint_paths.tcl
open_stage cts {slow fast} 1 shift

repair_hold_by_class tree 70
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
write_timing_reports cts_shift
write_endpoint_paths $flow_dir/reports/cts_shift.endpoints.csv
save_stage cts
