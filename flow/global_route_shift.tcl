# Global route, second session: hold repair in scan shift mode on global-route parasitics

source flow/flow_common.tcl
source flow/hold_margins.tcl
source flow/endpoint_paths.tcl
open_stage global_route {slow fast} 1 shift
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
write_timing_reports global_route_shift

# Repair
repair_hold_by_class global_route 75
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/global_route_shift.congestion.rpt
check_placement
global_connect
check_supplies

estimate_parasitics -global_routing
write_timing_reports global_route_shift_repaired
write_endpoint_paths $flow_dir/reports/global_route_shift_repaired.endpoints.csv
save_stage global_route
