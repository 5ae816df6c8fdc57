# Global route with the M7 reservation and repair on routed parasitics

source flow/flow_common.tcl
source flow/hold_margins.tcl
source flow/endpoint_paths.tcl
open_stage cts {slow fast} 1

# Global route
# M1 carries the cell pins only. The reserved M7 tracks are obstructions from the floorplan.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -congestion_report_file $flow_dir/reports/global_route.congestion.rpt -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
write_timing_reports global_route
write_endpoint_paths $flow_dir/reports/global_route.endpoints.csv

# Repair on global-route parasitics
repair_design -max_utilization 75
repair_timing -setup -setup_margin 5 -max_utilization 75
repair_hold_by_class global_route 75
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/global_route.congestion_repaired.rpt
check_placement

estimate_parasitics -global_routing
report_clock_skew
write_timing_reports global_route_repaired
write_endpoint_paths $flow_dir/reports/global_route_repaired.endpoints.csv
check_constraints global_route
save_stage global_route
