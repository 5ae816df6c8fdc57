# Hand-off views of the final database, one view a session (VIEW, and CORNER for Liberty)

source flow/flow_common.tcl
set views_dir $flow_dir/views
file mkdir $views_dir
set view $::env(VIEW)

switch $view {
  netlist {
    read_db $flow_dir/final.odb
    write_verilog $views_dir/mealhada_spmv.v
  }
  lef {
    read_db $flow_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/mealhada_spmv.lef
  }
  spef {
    # Extraction with the kit's one set of rules, read into both corners for the report
    open_stage final {slow fast} 1
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views_dir/mealhada_spmv.spef
    foreach corner {slow fast} {
      read_spef -corner $corner $views_dir/mealhada_spmv.spef
    }
    report_clock_skew
    write_timing_reports final
  }
  liberty {
    # One corner a session, since several corners loaded together mix their clock-to-output
    # times. The SDC has no driving cell, which would be counted into every arc.
    set corner $::env(CORNER)
    set ::clock_tree_built 1
    read_timing_views $corner
    read_db $flow_dir/final.odb
    set_parasitics_model
    read_spef $views_dir/mealhada_spmv.spef
    read_sdc $views_dir/mealhada_spmv_model.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name mealhada_spmv_$corner -cell_name mealhada_spmv $views_dir/mealhada_spmv_$corner.lib
  }
  default {
    flow_error "unknown view $view"
  }
}
