# Final database and DEF, written before any extraction, which drops the router's patches

source flow/flow_common.tcl
read_db $flow_dir/eco.odb

check_placement
write_db $flow_dir/final.odb.new
write_def $flow_dir/final.def
file rename -force $flow_dir/final.odb.new $flow_dir/final.odb
