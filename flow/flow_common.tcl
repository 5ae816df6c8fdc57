# Settings and helpers shared by the OpenROAD stages

source [file join [file dirname [info script]] platform.tcl]
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)
suppress_message STA 1212

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc flow_error {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

# Timing views: the slow corner alone, or slow and fast from the clock tree on
proc read_timing_views {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set kit_corner [dict get {slow SS fast FF typical TT} $corner]
    set corner_args {}
    if {[llength $corners] > 1} {
      set corner_args [list -corner $corner]
    }
    foreach lib [cell_libs $kit_corner] {
      read_liberty {*}$corner_args $lib
    }
    read_liberty {*}$corner_args $::ram_lib
  }
}

proc read_physical_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::ram_lef
}

# Parasitics estimates; M8 and M9 get the extraction rules' resistance. The platform
# estimates clock wires at 51 ohm/um, but the tree is routed on M5 and above.
proc set_parasitics_model {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# A pattern in the SDC that matches nothing is only a warning in OpenSTA, so every
# warning raised while the SDC is read stops the stage.
rename ::sta::sta_warn ::sta::sta_warn_unchecked
set ::sdc_warnings {}
proc ::sta::sta_warn {args} {
  lappend ::sdc_warnings [lindex $args end]
  ::sta::sta_warn_unchecked {*}$args
}

proc read_constraints {{mode func}} {
  set ::sdc_warnings {}
  read_sdc flow/$mode.sdc
  if {[llength $::sdc_warnings]} {
    flow_error "the SDC raised [llength $::sdc_warnings] warnings: [join $::sdc_warnings {; }]"
  }
}

proc apply_dont_use {} {
  foreach pattern $::dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# Reads a checkpoint of an earlier stage with its timing views. Once the clock tree
# is built, the SDC measures the port budgets from the tree's mean arrival.
proc open_stage {stage corners {clock_tree_built 0} {mode func}} {
  set ::clock_tree_built $clock_tree_built
  read_timing_views $corners
  read_db $::flow_dir/$stage.odb
  set_parasitics_model
  apply_dont_use
  if {$clock_tree_built} {
    estimate_parasitics -placement
  }
  read_constraints $mode
}

proc save_stage {stage} {
  write_db $::flow_dir/$stage.odb.new
  file rename -force $::flow_dir/$stage.odb.new $::flow_dir/$stage.odb
}

# Fails the stage on an unconstrained endpoint or an SDC line that matched nothing
proc check_constraints {stage} {
  set report $::flow_dir/reports/$stage.check_setup.txt
  file mkdir [file dirname $report]
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set stream [open $report]
  set text [string trim [read $stream]]
  close $stream
  if {$text ne ""} {
    puts $text
    flow_error "check_setup reported problems, see $report"
  }
}

# Fails on a supply net that is not one connected grid
proc check_supplies {} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      flow_error "power grid check of $net failed: $message"
    }
  }
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set sig [[$iterm getMTerm] getSigType]
      if {$sig in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        flow_error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}

# Fails on a macro outside the core, off the grid or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      flow_error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_error "macro $name lies outside the core"
    }
    set origin [list [$box xMin] [$box yMin]]
    if {[lindex $origin 0] % [to_dbu $::macro_grid_x] || [lindex $origin 1] % [to_dbu $::macro_grid_y]} {
      flow_error "macro $name at $origin is off the macro grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        flow_error "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}

proc write_timing_reports {stage} {
  set reports $::flow_dir/reports
  file mkdir $reports
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/$stage.setup.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/$stage.hold.txt
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_design_area
}
