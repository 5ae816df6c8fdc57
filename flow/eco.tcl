# Timing ECO on the routed database, one mode a session: buffers for slew, hold buffers and setup
# repair with extracted parasitics at both corners, then incremental routing of the nets that changed

source flow/flow_common.tcl
source flow/slew.tcl
set mode $::env(ECO_MODE)
set tag $::env(ECO_OUT)

# Extraction
# extract_parasitics rewrites the wires that it reads and drops the router's patches, so the
# input is extracted by a session of its own (this script with ECO_EXTRACT set) and its routing
# stays as the router left it.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $::env(ECO_EXTRACT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/${tag}_before.spef
  exit
}
set in_db $flow_dir/$::env(ECO_IN).odb
set out_db $flow_dir/$::env(ECO_OUT).odb
file mkdir $flow_dir/logs $flow_dir/reports
set ::env(ECO_EXTRACT) $in_db
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $flow_dir/logs/${tag}_extract.log [info script] >@ stdout 2>@ stderr
unset ::env(ECO_EXTRACT)

set ::clock_tree_built 1
read_timing_views {slow fast}
read_db $in_db
set_parasitics_model
apply_dont_use
read_constraints $mode
set_propagated_clock [all_clocks]

# Each corner reads the SPEF by its own read_spef, since one read annotates the first corner only.
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/${tag}_before.spef
}
write_timing_reports ${tag}_before
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_pins [slew_violators]

# Nothing to mend
# The hold target covers the gap between this session, with both corners loaded, and sign-off,
# which times one corner a session. Repairs aim 5 ps above it: on run 06 a repair to 5 ps read
# 4.7 ps once extracted after routing, and a result under the target would make the next session
# of the same mode repair and route again.
set hold_target 5
set hold_margin 10
# A trial of the stage on a build with nothing to mend raises both
if {[info exists ::env(ECO_HOLD_TARGET)]} {
  set hold_target $::env(ECO_HOLD_TARGET)
  set hold_margin [expr {$hold_target + 5}]
}
set setup_margin 5
if {$setup_before >= 0 && $hold_before >= $hold_target && ![llength $slew_pins]} {
  puts [format "ECO %s: setup %.1f ps, hold %.1f ps, at least the %d ps hold target, no pin over the slew limit, nothing to mend; %s is %s unchanged" \
    $mode $setup_before $hold_before $hold_target [file tail $out_db] [file tail $in_db]]
  # file copy keeps the input's date, which would leave the copy older than its inputs' hashes
  file copy -force $in_db $out_db.new
  file mtime $out_db.new [clock seconds]
  file rename -force $out_db.new $out_db
  exit
}

# Cells and connections before the repair
set block [ord::get_db_block]
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set connections {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# Repair
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Slew on the extracted wires
# The repairs before routing judge slew on estimated wires, so a long net can come out over the
# limit once extracted. Its loads more than 10 um from the driver get a buffer beside the driver.
set slew_cell BUFx4_ASAP7_75t_R
set slew_nets {}
set dbu [$block getDbUnitsPerMicron]
proc inst_location {pin} {
  return [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
}
foreach name $slew_pins {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    flow_error "slew over the limit at port $name, which the ECO does not mend"
  }
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  if {[dict exists $slew_nets $net_name]} continue
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} {
    flow_error "slew over the limit on $net_name, which has [llength $drivers] cell drivers"
  }
  lassign [inst_location $drivers] driver_x driver_y
  set far {}
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    lassign [inst_location $load] load_x load_y
    if {abs($load_x - $driver_x) + abs($load_y - $driver_y) > 10 * $dbu} {
      lappend far $load
    }
  }
  if {![llength $far]} {
    flow_error "slew over the limit on $net_name, with no load more than 10 um from its driver"
  }
  set cells [llength [$block getInsts]]
  insert_buffer -buffer_cell $slew_cell -load_pins $far -buffer_name eco_slew_[dict size $slew_nets] \
    -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]]
  if {[llength [$block getInsts]] != $cells + 1} {
    flow_error "insert_buffer added no buffer for the [llength $far] far loads of $net_name"
  }
  dict set slew_nets $net_name [llength $far]
}
puts "ECO $mode: [llength $slew_pins] pins over the slew limit on [dict size $slew_nets] nets, [dict size $slew_nets] buffers"
if {$setup_before < 0} {
  repair_timing -setup -setup_margin $setup_margin -max_utilization 75
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization 75

# Endpoints that hold repair left (RSZ-0064)
# Each gets a buffer in front of its pin, as long as its setup slack can take it.
set hold_cell BUFx2_ASAP7_75t_R
set fallback 0
for {set round 0} {$round < 4} {incr round} {
  set short {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_target] {
    if {![[$path_end pin] is_top_level_port]} {
      lappend short [$path_end pin]
    }
  }
  if {![llength $short]} {
    puts "ECO $mode: fallback round $round, no endpoint under $hold_target ps"
    break
  }
  set inserted 0
  foreach pin $short {
    if {[get_property $pin slack_max] < $setup_margin + 20} continue
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name eco_hold_${fallback}
    incr fallback
    incr inserted
  }
  puts "ECO $mode: fallback round $round, [llength $short] endpoints under $hold_target ps, $inserted buffers"
  if {!$inserted} break
}

# Legalisation
# Cells that the repair left as they were are locked, so that only new and resized cells move.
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

# Changed cells and nets
set added 0
set resized 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    incr added
  } else {
    lassign [dict get $placed $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
# Shift repairs that reach a functional pin
# A buffer in front of scan pins (SI, SE) alone changes shift timing only, since functional mode
# holds scan_en at 0. Anything else also moves functional timing, which the functional session
# after shift then checks again.
if {$mode eq "shift"} {
  set functional_loads 0
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ni {SI SE} && [dict exists $placed [[$load getInst] getName]]} {
          incr functional_loads
        }
      }
    }
  }
  puts "ECO $mode: new cells drive $functional_loads pins other than scan pins"
}
set removed [expr {[dict size $placed] + $added - [llength [$block getInsts]]}]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}

# The wires of every changed net are removed, so that the router routes it again
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "ECO %s: %d cells added, %d resized, %d removed, %d nets to route again" \
  $mode $added $resized $removed [dict size $changed]]
global_route -end_incremental -congestion_report_file $flow_dir/reports/${tag}.congestion.rpt

# Fill
set fill_cells {}
foreach flavour $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement
global_connect
check_supplies

# Detailed route
# The router keeps every net that still has wires through its first three iterations and
# routes only the nets without, and later iterations mend markers wherever they lie.
set drc_report $flow_dir/reports/${tag}.drc.rpt
if {[catch {detailed_route -droute_end_iter 64 -output_drc $drc_report -verbose 1} message]} {
  # A pin without an access point (DRT-1231) is retried once: the wires of every net on the cell
  # and on the cells within 1 um of it are removed, so that the router can reach the pin afresh.
  if {![regexp {DRT-1231} $message] || ![regexp {([^ /]+)/([^ /]+)} $message -> inst_name pin_name] ||
      [set blocked [$block findInst $inst_name]] eq "NULL"} {
    write_db $out_db.failed
    flow_error "the ECO route of $mode mode stopped: $message"
  }
  set box [$blocked getBBox]
  set reach [to_dbu 1.0]
  set cleared {}
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach ||
        [$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set cleared [$net getName] 1
      }
    }
  }
  puts "ECO $mode: DRT-1231 on $inst_name/$pin_name, [dict size $cleared] nets routed again"
  if {[catch {detailed_route -droute_end_iter 64 -output_drc $drc_report -verbose 1} message]} {
    write_db $out_db.failed
    flow_error "the ECO route of $mode mode stopped again: $message"
  }
}
set markers [detailed_route_num_drvs]
puts "ECO $mode: $markers router markers"
if {$markers > 0} {
  write_db $out_db.failed
  flow_error "the ECO route of $mode mode left $markers markers, see $drc_report"
}
save_stage $::env(ECO_OUT)

# Timing after the ECO
# The database is saved first, since this extraction changes the wires in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/${tag}_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/${tag}_after.spef
}
write_timing_reports ${tag}_after
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO %s: %d cells added, %d resized, %d nets routed again, %d markers; setup %.1f to %.1f ps, hold %.1f to %.1f ps, pins over the slew limit %d to %d" \
  $mode $added $resized [dict size $changed] $markers $setup_before $setup_after $hold_before $hold_after \
  [llength $slew_pins] [llength [slew_violators]]]
# A shortfall here is reported, not fatal: the next session of this mode repairs it again, and
# sign-off judges the final database.
if {$setup_after < 0 || $hold_after < $hold_target} {
  puts [format "ECO %s: WARNING timing short after the ECO: setup %.1f ps, hold %.1f ps against a target of %d ps" \
    $mode $setup_after $hold_after $hold_target]
}
