# Hold ECO on the routed database, one mode a session, with extracted parasitics at both corners.
# Cells on failing hold paths move from LVT to their RVT twins, which have the same footprint
# and pins, so no wire changes and the routing stays as the router left it.

source flow/flow_common.tcl
set mode $::env(ECO_MODE)
set ::clock_tree_built 1
read_timing_views {slow fast}
read_db $flow_dir/$::env(ECO_IN).odb
set_parasitics_model
read_constraints $mode
set_propagated_clock [all_clocks]

# Extraction
# Each corner reads the SPEF by its own read_spef, since one read annotates the first corner only.
set spef $flow_dir/eco_$mode.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
write_timing_reports eco_${mode}_before
puts [format "ECO %s: setup %.1f ps, hold %.1f ps before" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Threshold swaps
# A cell is slowed only where its own setup slack keeps this margin.
set setup_margin 60
set swapped {}
for {set round 0} {$round < 10} {incr round} {
  # Path objects go stale at the next timing query, so the pins are read by name first
  set paths {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    set names {}
    foreach pin [[$end path] pins] {
      lappend names [get_full_name $pin]
    }
    lappend paths $names
  }
  if {![llength $paths]} break
  set swaps 0
  foreach names $paths {
    foreach pin_name $names {
      set pin [get_pins -quiet $pin_name]
      if {![llength $pin] || [get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[dict exists $swapped $name]} continue
      set master [get_property $inst ref_name]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $base]} continue
      set twin [get_lib_cells -quiet */${base}_ASAP7_75t_R]
      if {![llength $twin]} continue
      if {[get_property $pin slack_max] < $setup_margin} continue
      replace_cell $inst [lindex $twin 0]
      dict set swapped $name $master
      incr swaps
      break
    }
  }
  puts [format "ECO %s round %d: %d cells swapped, hold %.1f ps" $mode $round $swaps \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  if {$swaps == 0} break
}

puts [format "ECO %s: %d cells swapped to RVT, setup %.1f ps, hold %.1f ps after" $mode [dict size $swapped] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
write_timing_reports eco_${mode}_after
save_stage $::env(ECO_OUT)
