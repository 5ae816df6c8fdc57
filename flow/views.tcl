# Hand-off views of the final database, one view a session (VIEW, and CORNER for Liberty)

source flow/flow_common.tcl
set views_dir $flow_dir/views
file mkdir $views_dir
set view $::env(VIEW)

# M7 obstruction of the abstract: one strip of wire width on each of the block's own M7 tracks,
# found from the reserved tracks that the floorplan blocked. The reserved tracks stay open, so the
# top level can route its buses on them at the normal spacing.
proc m7_block_tracks {} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set reserved {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set tracks [[$block findTrackGrid $m7] getGridX]
  if {[llength $reserved] != ([llength $tracks] + 2) / 3} {
    flow_error "found [llength $reserved] reserved M7 tracks of [llength $tracks], expected every third"
  }
  set free {}
  foreach x $tracks {
    if {$x ni $reserved} {
      lappend free $x
    }
  }
  return $free
}

proc m7_obstruction_lines {} {
  set block [ord::get_db_block]
  set half_width [expr {[[[ord::get_db_tech] findLayer M7] getWidth] / 2}]
  set die [$block getDieArea]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set lines [list "    LAYER M7 ;"]
  foreach x [m7_block_tracks] {
    set left [expr {max([$die xMin], $x - $half_width) / $micron}]
    set right [expr {min([$die xMax], $x + $half_width) / $micron}]
    lappend lines [format "     RECT  %.4f %.4f %.4f %.4f ;" $left [expr {[$die yMin] / $micron}] $right [expr {[$die yMax] / $micron}]]
  }
  return $lines
}

switch $view {
  netlist {
    read_db $flow_dir/final.odb
    write_verilog $views_dir/mealhada_spmv.v
  }
  lef {
    # The tool covers every occupied layer with one rectangle. M7 gets its track strips instead,
    # and M9 keeps only the supply pins, where the top level's grid lands.
    read_db $flow_dir/final.odb
    set full $views_dir/mealhada_spmv.lef.full
    write_abstract_lef -bloat_occupied_layers $full
    set stream [open $full]
    set text [split [read $stream] \n]
    close $stream
    file delete $full
    set out {}
    set in_obstructions 0
    set layer ""
    set replaced 0
    foreach line $text {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
      } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
      } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        if {$layer eq "M7"} {
          lappend out {*}[m7_obstruction_lines]
          incr replaced
        }
        if {$layer in {M7 M9}} continue
      } elseif {$in_obstructions && $layer in {M7 M9}} {
        continue
      }
      lappend out $line
    }
    if {$replaced != 1} {
      flow_error "the abstract had $replaced M7 obstructions to replace, expected one"
    }
    set stream [open $views_dir/mealhada_spmv.lef.new w]
    puts -nonewline $stream [join $out \n]
    close $stream
    file rename -force $views_dir/mealhada_spmv.lef.new $views_dir/mealhada_spmv.lef
  }
  spef {
    # The kit has one set of extraction rules, so this one SPEF serves every corner. It is read
    # into the slow and fast corners for the flow's own report.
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
  sdc {
    # Constraints that stand alone: the mode's SDC read on the final netlist with its SPEF at the
    # slow corner, then written back by the timer, so that the port budgets' reference pins (the
    # register nearest the tree's mean arrival) are resolved, and nothing sources a helper file.
    # SDC_IN is the SDC to read, SDC_OUT the view's name.
    set ::clock_tree_built 1
    read_timing_views slow
    read_db $flow_dir/final.odb
    set_parasitics_model
    read_spef $views_dir/mealhada_spmv.spef
    set ::sdc_warnings {}
    read_sdc $::env(SDC_IN)
    if {[llength $::sdc_warnings]} {
      flow_error "the SDC raised [llength $::sdc_warnings] warnings: [join $::sdc_warnings {; }]"
    }
    set_propagated_clock [all_clocks]
    set written $views_dir/$::env(SDC_OUT).written
    write_sdc -no_timestamp -digits 4 $written
    set stream [open $written]
    set text [read $stream]
    close $stream
    file delete $written
    foreach pattern {{^\s*source\s} {at_mean_arrival} {mean_clock_arrival}} {
      if {[regexp -line $pattern $text]} {
        flow_error "the written SDC still holds '$pattern'"
      }
    }
    set stream [open $views_dir/$::env(SDC_OUT).new w]
    puts $stream "# mealhada_spmv hand-off constraints ($::env(SDC_OUT)), ps and fF"
    puts $stream "# Generated by flow/views.tcl (make views): OpenSTA's write_sdc after reading $::env(SDC_SOURCE)"
    puts $stream "# on the final netlist with its SPEF at the slow corner. Port delays are given against the"
    puts $stream "# clock pin of the register nearest the clock tree's mean arrival (-reference_pin). The written"
    puts $stream "# reason for each timing exception is in $::env(SDC_SOURCE)."
    puts -nonewline $stream $text
    close $stream
    file rename -force $views_dir/$::env(SDC_OUT).new $views_dir/$::env(SDC_OUT)
  }
  default {
    flow_error "unknown view $view"
  }
}
