# Structure and arrivals of the clock trees of a routed database at the slow corner

proc report {line} {
  puts $line
  if {$::out_stream ne ""} {
    puts $::out_stream $line
    flush $::out_stream
  }
}

proc fail {reason} {
  report "CLOCK_TREE FAIL: $reason"
  exit 1
}

# Inputs
set out_stream ""
foreach name {FLOW_DIR THREADS CLOCK_TREE_DB CLOCK_TREE_SPEF CLOCK_TREE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {[catch {open $::env(CLOCK_TREE_OUT) w} out_stream]} {
  set message $out_stream
  set out_stream ""
  fail "$::env(CLOCK_TREE_OUT) can't be written: $message"
}
set db_file $::env(CLOCK_TREE_DB)
set spef_file $::env(CLOCK_TREE_SPEF)
set missing {}
foreach file [list $db_file $spef_file] {
  if {![file isfile $file] || ![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail "missing or unreadable: [join $missing {, }]"
}

source flow/flow_common.tcl
# read_constraints stops on an SDC warning through flow_error, so that stop is reported here too.
interp alias {} flow_error {} fail

# Session
set ::clock_tree_built 1
read_timing_views {slow}
if {[catch {read_db $db_file} message]} {
  fail "$db_file is not a readable database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$db_file holds no block"
}
set_parasitics_model
if {[catch {read_spef $spef_file} message]} {
  fail "$spef_file is not readable as SPEF: $message"
}
read_constraints func
set_propagated_clock [all_clocks]
set dbu [$block getDbUnitsPerMicron]

# Midway rising arrival at a pin, ps
proc arrival {inst pin_name} {
  set name "[$inst getName]/$pin_name"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "STA has no pin $name"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} {
    fail "no clock arrival at $name"
  }
  return [expr {($early + $late) / 2.0}]
}

# Count, min, mean and max of a list
proc spread {values} {
  if {![llength $values]} {
    return {0 - - -}
  }
  set sum [tcl::mathop::+ {*}$values]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc spread_text {values} {
  lassign [spread $values] count low mean high
  if {$count == 0} {
    return [format "%6d %8s %8s %8s %8s" 0 - - - -]
  }
  return [format "%6d %8.1f %8.1f %8.1f %8.1f" $count $low $mean $high [expr {$high - $low}]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no output pin"
}

report "Clock trees of $db_file"
report "Parasitics $spef_file, slow corner (SS), one session"
report "Arrivals in ps: rising edge, midway between early and late."
report "Depth of a pin: the buffers, inverters and clock gates between the port and the pin."
report "Level of a cell: the depth of its input plus one, so a sink at depth d hangs on a level d cell."

# Tree walk from each clock port
# Every cell on a clock net is classed by master and pin, and any other connection stops the
# report, since its sinks could not be counted.
set sinks {}
set cells {}
set clock_ports {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    fail "clock $clock_name has [llength $sources] sources, not one port"
  }
  set port_name [get_full_name [lindex $sources 0]]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "clock $clock_name source $port_name is no connected port"
  }
  lappend clock_ports $clock_name $port_name $period

  set queue [list [list [$port getNet] 0 {}]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net depth gates
    if {[info exists net_clock($net)]} {
      fail "net [$net getName] is reached twice (from $net_clock($net) and $clock_name)"
    }
    set net_clock($net) $clock_name
    if {[llength [$net getBTerms]] > 1} {
      fail "clock net [$net getName] reaches a port"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      switch -glob -- $master/$pin {
        SDFH*/CLK -
        DFF*/CLK {
          lappend sinks [list $clock_name flop $inst CLK $depth $gates $net]
        }
        fakeram*/clk {
          lappend sinks [list $clock_name sram $inst clk $depth $gates $net]
        }
        ICG*/CLK {
          lappend sinks [list $clock_name gate $inst CLK $depth $gates $net]
          lappend cells [list $clock_name gate $inst [expr {$depth + 1}] $gates]
          set gated [[output_pin $inst] getNet]
          if {$gated ne "NULL"} {
            lappend queue [list $gated [expr {$depth + 1}] [concat $gates [list $inst]]]
          }
        }
        BUF*/A -
        HB*/A -
        INV*/A -
        CKINV*/A {
          set out [[output_pin $inst] getNet]
          set kind [expr {[string match *INV* $master] ? "inverter" : "buffer"}]
          if {$out eq "NULL"} {
            lappend cells [list $clock_name dummy $inst [expr {$depth + 1}] $gates]
          } else {
            lappend cells [list $clock_name $kind $inst [expr {$depth + 1}] $gates]
            lappend queue [list $out [expr {$depth + 1}] $gates]
          }
        }
        default {
          fail "clock net [$net getName] of $clock_name reaches [$inst getName] ($master) at pin $pin"
        }
      }
    }
  }
}

if {![llength $clock_ports]} {
  fail "the constraints define no clock"
}

# Registers off every tree
set reached {}
foreach sink $sinks {
  dict set reached [lindex $sink 2] 1
}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF|ICG|fakeram)} [[$inst getMaster] getName]] && ![dict exists $reached $inst]} {
    fail "[$inst getName] ([[$inst getMaster] getName]) is on no clock tree"
  }
}

# Arrivals
foreach sink $sinks {
  lassign $sink clock_name kind inst pin
  set sink_arrival($inst) [arrival $inst $pin]
}
foreach cell $cells {
  lassign $cell clock_name kind inst
  if {$kind ne "dummy"} {
    set cell_arrival($inst) [arrival $inst [[[output_pin $inst] getMTerm] getName]]
  }
}

# Report per clock
foreach {clock_name port_name period} $clock_ports {
  set clock_sinks {}
  foreach sink $sinks {
    if {[lindex $sink 0] eq $clock_name} {
      lappend clock_sinks $sink
    }
  }
  set clock_cells {}
  foreach cell $cells {
    if {[lindex $cell 0] eq $clock_name} {
      lappend clock_cells $cell
    }
  }
  if {![llength $clock_sinks]} {
    fail "clock $clock_name has no sinks"
  }
  set sink_count [dict create flop 0 sram 0 gate 0]
  foreach sink $clock_sinks {
    dict incr sink_count [lindex $sink 1]
  }
  set cell_count [dict create buffer 0 inverter 0 gate 0 dummy 0]
  foreach cell $clock_cells {
    dict incr cell_count [lindex $cell 1]
  }
  report ""
  report "Clock $clock_name, port $port_name, period [format %g $period] ps"
  report "=========================================================="
  report [format "Sinks: %d flops, %d SRAMs, %d clock gates" [dict get $sink_count flop] [dict get $sink_count sram] [dict get $sink_count gate]]
  report [format "Tree cells: %d buffers, %d inverters, %d clock gates, and %d dummy loads (no output)" \
    [dict get $cell_count buffer] [dict get $cell_count inverter] [dict get $cell_count gate] [dict get $cell_count dummy]]

  # Sinks by depth
  set depths {}
  foreach sink $clock_sinks {
    lassign $sink - kind - - depth
    dict incr depths $depth,$kind
    dict incr depths $depth,all
  }
  report ""
  report "Sinks by depth"
  report [format "  %5s %6s %6s %6s %6s" depth flops SRAMs gates all]
  foreach depth [lsort -integer -unique [lmap sink $clock_sinks {lindex $sink 4}]] {
    set row [format "  %5d" $depth]
    foreach kind {flop sram gate all} {
      append row [format " %6d" [expr {[dict exists $depths $depth,$kind] ? [dict get $depths $depth,$kind] : 0}]]
    }
    report $row
  }
  set rare {}
  foreach sink $clock_sinks {
    lassign $sink - kind inst - depth
    if {[dict get $depths $depth,all] <= 5 && $kind ne "gate"} {
      lappend rare "[$inst getName] ($depth)"
    }
  }
  if {[llength $rare]} {
    report "Registers at a depth with five sinks or fewer: [join $rare {, }]"
  }

  # Cells by master and name
  set masters {}
  set families {}
  foreach cell $clock_cells {
    lassign $cell - kind inst
    set column [expr {$kind eq "dummy" ? "dummy" : "tree"}]
    dict incr masters [[$inst getMaster] getName],$column
    set family other
    foreach {pattern label} {clkbuf_sram_* clkbuf_sram_* delaybuf_* delaybuf_* clkbuf_* clkbuf_* clkload* clkload* *.u_icg "clock gates"} {
      if {[string match $pattern [$inst getName]]} {
        set family $label
        break
      }
    }
    dict incr families $family
  }
  report ""
  report "Cells by master"
  report [format "  %-26s %6s %12s" master tree "dummy loads"]
  foreach master [lsort -unique [lmap key [dict keys $masters] {lindex [split $key ,] 0}]] {
    set tree [expr {[dict exists $masters $master,tree] ? [dict get $masters $master,tree] : 0}]
    set dummy [expr {[dict exists $masters $master,dummy] ? [dict get $masters $master,dummy] : 0}]
    report [format "  %-26s %6d %12d" $master $tree $dummy]
  }
  report "Cells by name: [join [lmap family [lsort [dict keys $families]] {format "%s %d" $family [dict get $families $family]}] {, }]"

  # Leaf nets
  set leaves {}
  foreach sink $clock_sinks {
    dict incr leaves [lindex $sink 6]
  }
  lassign [spread [dict values $leaves]] leaf_count low mean high
  report ""
  report [format "Leaf nets (nets with a sink): %d, sinks per leaf min %d, mean %.1f, max %d" $leaf_count $low $mean $high]

  # Buffer outputs by level
  set levels {}
  foreach cell $clock_cells {
    lassign $cell - kind inst level
    if {$kind in {buffer inverter}} {
      dict lappend levels $level $cell_arrival($inst)
    }
  }
  report ""
  report "Buffer and inverter outputs by level"
  report [format "  %5s %6s %8s %8s %8s %8s" level cells min mean max max-min]
  foreach level [lsort -integer [dict keys $levels]] {
    report [format "  %5d %s" $level [spread_text [dict get $levels $level]]]
  }

  # Sink arrival
  set by_kind [dict create flop {} sram {} gate {} register {} all {}]
  foreach sink $clock_sinks {
    lassign $sink - kind inst
    dict lappend by_kind $kind $sink_arrival($inst)
    dict lappend by_kind all $sink_arrival($inst)
    if {$kind ne "gate"} {
      dict lappend by_kind register $sink_arrival($inst)
    }
  }
  report ""
  report "Sink arrival"
  report [format "  %-13s %6s %8s %8s %8s %8s" sinks count min mean max max-min]
  foreach {kind label} {flop flops sram SRAMs gate "clock gates" register "flops, SRAMs" all all} {
    report [format "  %-13s %s" $label [spread_text [dict get $by_kind $kind]]]
  }

  # Clock gates
  set gate_cells {}
  foreach cell $clock_cells {
    if {[lindex $cell 1] eq "gate"} {
      lappend gate_cells [list [[lindex $cell 2] getName] {*}$cell]
    }
  }
  set ungated {}
  foreach sink $clock_sinks {
    if {[lindex $sink 1] ne "gate" && ![llength [lindex $sink 5]]} {
      lappend ungated $sink_arrival([lindex $sink 2])
    }
  }
  if {[llength $gate_cells]} {
    report ""
    report "Clock gates, placement (um; registers are the flops and SRAMs below the gate, distance to their centroid)"
    report [format "  %-40s %5s %6s %6s %15s %15s %8s %15s %6s" gate level direct all gate centroid distance "bbox w x h" inside]
    set arrival_rows {}
    foreach cell [lsort -index 0 $gate_cells] {
      lassign $cell - - - gate level
      set gated_net [[output_pin $gate] getNet]
      set direct 0
      set below {}
      set x_centers {}
      set y_centers {}
      set edges {}
      foreach sink $clock_sinks {
        lassign $sink - kind inst - - gates net
        if {$gate ni $gates} continue
        if {$net eq $gated_net} {
          incr direct
        }
        if {$kind eq "gate"} continue
        lappend below $sink_arrival($inst)
        lassign [center $inst] x y
        lappend x_centers $x
        lappend y_centers $y
        set inst_box [$inst getBBox]
        dict lappend edges left [$inst_box xMin]
        dict lappend edges bottom [$inst_box yMin]
        dict lappend edges right [$inst_box xMax]
        dict lappend edges top [$inst_box yMax]
      }
      lassign [center $gate] gate_x gate_y
      set registers [llength $below]
      if {$registers} {
        set centroid_x [expr {[tcl::mathop::+ {*}$x_centers] / $registers}]
        set centroid_y [expr {[tcl::mathop::+ {*}$y_centers] / $registers}]
        set x_min [expr {[tcl::mathfunc::min {*}[dict get $edges left]] / double($dbu)}]
        set y_min [expr {[tcl::mathfunc::min {*}[dict get $edges bottom]] / double($dbu)}]
        set x_max [expr {[tcl::mathfunc::max {*}[dict get $edges right]] / double($dbu)}]
        set y_max [expr {[tcl::mathfunc::max {*}[dict get $edges top]] / double($dbu)}]
        set inside [expr {$gate_x >= $x_min && $gate_x <= $x_max && $gate_y >= $y_min && $gate_y <= $y_max ? "yes" : "no"}]
        report [format "  %-40s %5d %6d %6d %15s %15s %8.1f %15s %6s" [$gate getName] $level $direct [llength $below] \
          [format "%.1f,%.1f" $gate_x $gate_y] [format "%.1f,%.1f" $centroid_x $centroid_y] \
          [expr {hypot($gate_x - $centroid_x, $gate_y - $centroid_y)}] \
          [format "%.1f x %.1f" [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]] $inside]
      } else {
        report [format "  %-40s %5d %6d %6d %15s %15s %8s %15s %6s" [$gate getName] $level $direct [llength $below] \
          [format "%.1f,%.1f" $gate_x $gate_y] - - - -]
      }
      lappend arrival_rows [list [$gate getName] $sink_arrival($gate) $cell_arrival($gate) $below]
    }
    lassign [spread $ungated] ungated_count - ungated_mean
    report ""
    report "Clock gates, arrival (CLK and GCLK pins, then the registers below, their mean against the ungated registers' mean)"
    report [format "  %-40s %8s %8s %6s %8s %8s %8s %8s %9s" gate CLK GCLK count min mean max max-min "-ungated"]
    foreach row $arrival_rows {
      lassign $row name clock_pin gated_pin below
      lassign [spread $below] count - mean
      set offset -
      if {$count && $ungated_count} {
        set offset [format %+.1f [expr {$mean - $ungated_mean}]]
      }
      report [format "  %-40s %8.1f %8.1f %s %9s" $name $clock_pin $gated_pin [spread_text $below] $offset]
    }
    report [format "  %-40s %8s %8s %s" "ungated registers" - - [spread_text $ungated]]
  }

  # SRAM clock pins against nearby registers
  set srams {}
  set flops {}
  foreach sink $clock_sinks {
    switch [lindex $sink 1] {
      sram {
        lappend srams [list [[lindex $sink 2] getName] [lindex $sink 2]]
      }
      flop {
        lappend flops [concat [lindex $sink 2] [center [lindex $sink 2]]]
      }
    }
  }
  set radius 20.0
  if {[llength $srams]} {
    report ""
    report "SRAM clock pins against the $clock_name flops within [format %g $radius] um of the SRAM outline"
    report [format "  %-40s %-16s %8s %6s %8s %8s %8s %9s" SRAM driver arrival flops min mean max "SRAM-mean"]
    foreach pair [lsort -index 0 $srams] {
      set sram [lindex $pair 1]
      set sram_box [$sram getBBox]
      set x_min [expr {[$sram_box xMin] / double($dbu)}]
      set y_min [expr {[$sram_box yMin] / double($dbu)}]
      set x_max [expr {[$sram_box xMax] / double($dbu)}]
      set y_max [expr {[$sram_box yMax] / double($dbu)}]
      set near {}
      foreach flop $flops {
        lassign $flop inst x y
        set dx [expr {max($x_min - $x, 0.0, $x - $x_max)}]
        set dy [expr {max($y_min - $y, 0.0, $y - $y_max)}]
        if {hypot($dx, $dy) <= $radius} {
          lappend near $sink_arrival($inst)
        }
      }
      set driver -
      foreach iterm [[[$sram findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getName]
        }
      }
      lassign [spread $near] count low mean high
      if {$count} {
        report [format "  %-40s %-16s %8.1f %6d %8.1f %8.1f %8.1f %+9.1f" [$sram getName] $driver $sink_arrival($sram) \
          $count $low $mean $high [expr {$sink_arrival($sram) - $mean}]]
      } else {
        report [format "  %-40s %-16s %8.1f %6d %8s %8s %8s %9s" [$sram getName] $driver $sink_arrival($sram) 0 - - - -]
      }
    }
  }
}

report ""
report "CLOCK_TREE DONE"
