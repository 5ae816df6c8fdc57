# Placement: global placement, scan stitching, repair, detailed placement

source flow/flow_common.tcl
source flow/scan.tcl
open_stage pdn slow

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Global placement
# Routability-driven mode was left out: at 46% the global routes had room without it.
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Scan chains by location
stitch_scan_chains $flow_dir/scan_chains.txt

# Port buffers
# buffer_ports leaves out the inputs under case analysis, so the test controls get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$primary_tag
foreach port {scan_en scan_mode} {
  insert_buffer -net [[[[ord::get_db_block] findBTerm $port] getNet] getName] -buffer_cell BUFx2_ASAP7_75t_$primary_tag \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Electrical repair
estimate_parasitics -placement
repair_design

# Detailed placement
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement

global_connect
estimate_parasitics -placement
write_timing_reports place

check_macros
check_supplies
check_constraints place
save_stage place
