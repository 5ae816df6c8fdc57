# Routing: global route with the M7 reservation, detailed route, fill

source flow/flow_common.tcl
open_stage cts {slow fast} 1

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $flow_dir/reports/congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -max_utilization 75
repair_timing -hold -hold_margin 5 -max_utilization 75
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# ASAP7 has no antenna rules, so no antenna repair runs here.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
  -output_drc $flow_dir/reports/route_drc.rpt -verbose 0

filler_placement [lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {string cat $cell _ASAP7_75t_$primary_tag}]
global_connect
check_supplies
write_timing_reports route
save_stage route
