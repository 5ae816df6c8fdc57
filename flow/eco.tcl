# Timing ECO on the routed database, one mode a session: extracted parasitics at both corners,
# repair, then incremental global and detailed routing of the nets that changed

source flow/flow_common.tcl
set mode $::env(ECO_MODE)
set ::clock_tree_built 1
read_timing_views {slow fast}
read_db $flow_dir/$::env(ECO_IN).odb
set_parasitics_model
apply_dont_use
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
report_clock_skew
write_timing_reports eco_${mode}_before

# Nothing to mend
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack >= 0 && $hold_slack >= 0} {
  puts "ECO $mode: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps, no repair"
  save_stage $::env(ECO_OUT)
  exit
}

# Placement and pins before the repair
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set net_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set net_pins [$net getName] [lsort $pins]
}

# Repair
remove_fillers
global_route -start_incremental
if {$mode eq "func"} {
  repair_timing -setup -setup_margin 5 -max_utilization 75
}
repair_timing -hold -hold_margin 5 -max_utilization 75

# Only new and resized cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name] &&
      [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of every net whose pins changed or moved are removed, and routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set name [$net getName]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort $pins]} {
    dict set changed $name 1
  }
}
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO $mode: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/reports/eco_$mode.congestion.rpt

# Fill and route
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
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter 64 -output_drc $flow_dir/reports/eco_$mode.drc.rpt -verbose 1
puts "ECO $mode: [detailed_route_num_drvs] router violations"

# Timing after the ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
write_timing_reports eco_${mode}_after
save_stage $::env(ECO_OUT)
