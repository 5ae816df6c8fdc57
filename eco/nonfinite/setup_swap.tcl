# Setup after the ECO's route, brought back to the base's recorded slack by threshold swaps in place
#
# The ECO's detailed route reroutes some clock trunks near its cells, which moves clock arrivals by
# a fraction of a picosecond. Every endpoint that falls under the base's recorded setup slack plus a
# margin gets the slowest stage of its worst path swapped to the SLVT twin of its cell. A twin has
# the same outline and pins, so no cell moves and no wire changes. Without such an endpoint the
# input is copied.

source flow/flow_common.tcl

set in_db $flow_dir/nonfinite.odb
set out_db $flow_dir/route.odb
set target [expr {$::env(SETUP_RECORD_PS) + 1.0}]

# Extraction in a session of its own, as in the flow's routing ECO
set ::env(ECO_MODE) func
set ::env(ECO_OUT) swap
set ::env(ECO_EXTRACT) $in_db
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $flow_dir/logs/swap_extract.log \
  flow/eco.tcl >@ stdout 2>@ stderr
unset ::env(ECO_EXTRACT)

set ::clock_tree_built 1
read_timing_views {slow}
read_db $in_db
set_parasitics_model
apply_dont_use
read_constraints func
set_propagated_clock [all_clocks]
read_spef $flow_dir/swap_before.spef
set worst_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set block [ord::get_db_block]
set db [ord::get_db]

proc worst_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# The SLVT twin of a cell, if it has the same outline and the same pin shapes
proc twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base]} {
    return ""
  }
  set other [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    set twin_mterm [$other findMTerm [$mterm getName]]
    if {$twin_mterm eq "NULL"} {
      return ""
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set twin_shapes {}
    foreach mpin [$twin_mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend twin_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $twin_shapes]} {
      return ""
    }
  }
  return $other
}

set swaps {}
for {set round 0} {$round < 200} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -slack_max $target]
  if {![llength $ends]} {
    break
  }
  # Reading an arrival updates the search and frees the paths found, so the path's pins are taken first
  set path_end [lindex $ends 0]
  set slack [sta::time_sta_ui [$path_end slack]]
  set endpoint [get_full_name [$path_end pin]]
  set pins [[$path_end path] pins]

  # Stages of the data path, from the endpoint back to the launching clock pin
  set best ""
  set best_delay 0
  set output ""
  foreach pin $pins {
    if {[$pin is_top_level_port]} break
    set inst_name [get_full_name [$pin instance]]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clock_pin [expr {[get_name $pin] eq "CLK"}]
    if {$output ne "" && [get_full_name [$output instance]] eq $inst_name} {
      set input_arrival [expr {$clock_pin ? [get_property $pin arrival_max_rise] : [worst_arrival $pin]}]
      set delay [expr {[worst_arrival $output] - $input_arrival}]
      if {$delay > $best_delay && [twin [$inst getMaster]] ne ""} {
        set best $inst
        set best_delay $delay
      }
      set output ""
    } elseif {[$pin is_driver]} {
      set output $pin
    }
    if {$clock_pin} break
  }
  if {$best eq ""} {
    flow_error "ECO setup swap: no cell to swap on the path to $endpoint at $slack ps"
  }
  set from [[$best getMaster] getName]
  set to [[twin [$best getMaster]] getName]
  replace_cell [$best getName] $to
  lappend swaps [$best getName]
  puts [format "ECO setup swap: %s at %.1f ps, %s %s to %s (stage %.1f ps)" \
    $endpoint $slack [$best getName] $from $to $best_delay]
}
if {$round == 200} {
  flow_error "ECO setup swap: endpoints under $target ps after 200 swaps"
}

set worst_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "ECO setup swap: %d cells swapped, setup %.1f to %.1f ps at SS against a target of %.1f ps" \
  [llength $swaps] $worst_before $worst_after $target]
if {![llength $swaps]} {
  file copy -force $in_db $out_db.new
  file mtime $out_db.new [clock seconds]
  file rename -force $out_db.new $out_db
  exit
}
save_stage route
