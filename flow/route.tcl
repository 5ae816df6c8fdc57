# Routing: global route with the M7 reservation, repair on routed parasitics, fill, detailed route

source flow/flow_common.tcl
open_stage cts {slow fast} 1
set block [ord::get_db_block]

# Global route
# M1 carries the cell pins only. The reserved M7 tracks are obstructions from the floorplan.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -congestion_report_file $flow_dir/reports/route.congestion.rpt -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
write_timing_reports global_route

# Repair on global-route parasitics
repair_design -max_utilization 75
repair_timing -setup -setup_margin 5 -max_utilization 75
repair_timing -hold -hold_margin 10 -max_utilization 75
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/route.congestion_repaired.rpt
check_placement

estimate_parasitics -global_routing
write_timing_reports global_route_repaired

# Fill
# Every row is filled before detailed routing, so that the router sees the decap cells' M1.
set fill_cells {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend fill_cells ${cell}_ASAP7_75t_$primary_tag
}
filler_placement $fill_cells
check_placement
global_connect
check_supplies

# ASAP7 has no antenna rules, so check_antennas only confirms that nothing is flagged.
check_antennas -report_file $flow_dir/reports/route.antennas.txt

# Detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
  -output_drc $flow_dir/reports/route.drc.rpt -drc_report_iter_step 8 -verbose 1
set violations [detailed_route_num_drvs]
puts "Route: $violations violations"

check_antennas -report_file $flow_dir/reports/route.antennas.txt
save_stage route
