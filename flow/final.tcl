# Final database, DEF, netlist, parasitics and hand-off views

source flow/flow_common.tcl
open_stage route {slow fast} 1

# Database and DEF before extraction, which drops the router's patches
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final_pg.v
write_abstract_lef -bloat_occupied_layers $flow_dir/mealhada_spmv.lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/mealhada_spmv.spef
read_spef $flow_dir/mealhada_spmv.spef
write_timing_reports final
write_sdc $flow_dir/mealhada_spmv.sdc
