# Detailed route on the global routes, with every row filled first

source flow/flow_common.tcl
read_db $flow_dir/global_route.odb

# Fill
# Rows are filled before detailed routing, so that the router sees the decap cells' M1.
# Each threshold flavour needs its own fillers, since the implant layers must abut.
set fill_cells {}
foreach tag $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
check_placement
global_connect
check_supplies

# Detailed route
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter 64 \
  -output_drc $flow_dir/reports/route.drc.rpt -drc_report_iter_step 8 -verbose 1
puts "Route: [detailed_route_num_drvs] violations"

# ASAP7 has no antenna rules, so check_antennas only confirms that nothing is flagged.
check_antennas -report_file $flow_dir/reports/route.antennas.txt
save_stage route
