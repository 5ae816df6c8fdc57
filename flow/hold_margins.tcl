# Hold repair by endpoint class, for the repair sessions only, after the mode's SDC

# Margins in ps at the clock tree and at global route. The global-route margin of a class covers
# the worst loss of hold slack that its endpoints near the margin showed from the global-route
# estimate to the routed extraction on release 1.0's build, plus 2 ps. The tree's margin adds the
# loss from the tree's estimate to global route that 99% of them stayed within, so that global
# route repairs the rest. Derivation and figures: runs/12_hold_baseline.rst.
set hold_margins {
  si_same_leaf    7  6
  si_across      23 16
  d_gather       16 13
  d_lanes        20 18
  d_decoder      20  7
  d_matrix_input  6  5
  d_x_load       18 10
  d_permutation   5  5
  d_control       5  5
  sram           24 10
  clock_gate      5  5
  scan_in        36 32
  data_inputs    19  7
  data_outputs    5  5
}

proc hold_unit {name} {
  foreach {pattern unit} {
    {^u_gather\.} gather {^g_lane\[} lanes {^u_decoder\.} decoder {^u_mat_in\.} matrix_input
    {^u_xload\.} x_load {^u_permute\.} permutation {^u_(apb|cdc|ctrl|clk_reset|pclk_reset)\.} control
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  flow_error "hold class: $name belongs to no unit"
}

# The register behind a pin's net, through buffers and inverters
proc hold_driver {pin} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$pin net]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_driver] && ![$other is_top_level_port]} {
        set driver [$other instance]
      }
    }
    $pins finish
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [get_name [$driver cell]]]} {
      return $driver
    }
    set pin [$driver find_pin A]
  }
  return ""
}

# Endpoint pins of each class. An SI pin is on the same leaf when the flop before it in the
# chain, found through any buffers between them, hangs on the same clock net.
proc hold_endpoint_classes {} {
  set classes {}
  foreach inst [get_cells *] {
    set cell [get_name [$inst cell]]
    if {[string match SDFH* $cell]} {
      set si [$inst find_pin SI]
      set class si_across
      set driver [hold_driver $si]
      if {$driver ne "" && [set driver_clock [$driver find_pin CLK]] ne "NULL" &&
          [$driver_clock net] eq [[$inst find_pin CLK] net]} {
        set class si_same_leaf
      }
      dict lappend classes $class $si
      dict lappend classes d_[hold_unit [get_full_name $inst]] [$inst find_pin D]
    } elseif {$cell eq "fakeram7_256x32"} {
      set pins [$inst pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_load] && [get_name [$pin port]] ne "clk"} {
          dict lappend classes sram $pin
        }
      }
      $pins finish
    } elseif {[string match ICG* $cell]} {
      dict lappend classes clock_gate [$inst find_pin ENA]
    }
  }
  return $classes
}

# Repairs each class to its margin: the lowest margin over every endpoint first, then each higher
# one with the classes already done left out by hold false paths to their pins, which are lifted at
# the end. A pin that an input port reaches takes the port's margin when that is the higher. The
# false paths name endpoints only: with the registers as startpoints as well, the timer's memory
# grew past 35 GB within six passes.
proc repair_hold_by_class {stage max_utilization} {
  set column [dict get {tree 0 global_route 1} $stage]
  set margins {}
  foreach {class tree global_route} $::hold_margins {
    dict set margins $class [lindex [list $tree $global_route] $column]
  }

  # Class of every endpoint pin
  set class_of {}
  dict for {class pins} [hold_endpoint_classes] {
    foreach pin $pins {
      dict set class_of $pin $class
    }
  }
  set clock_ports [get_ports {clk pclk}]
  set scan_in [get_ports {scan_in[*]}]
  set data_inputs {}
  foreach port [all_inputs] {
    if {$port ni $clock_ports && $port ni $scan_in} {
      lappend data_inputs $port
    }
  }
  foreach {class ports} [list data_inputs $data_inputs scan_in $scan_in] {
    foreach pin [get_fanout -from $ports -endpoints_only -flat] {
      if {[$pin is_top_level_port] || (![dict exists $class_of $pin] && [get_name [$pin port]] ne "SE")} continue
      if {![dict exists $class_of $pin] || [dict get $margins [dict get $class_of $pin]] < [dict get $margins $class]} {
        dict set class_of $pin $class
      }
    }
  }
  set members {}
  dict for {pin class} $class_of {
    dict lappend members $class $pin
  }

  set exceptions {}
  foreach level [lsort -real -unique [dict values $margins]] {
    set done [lsort [dict keys [dict filter $margins value $level]]]
    puts "Hold repair to $level ps: [join $done {, }]"
    repair_timing -hold -hold_margin $level -max_utilization $max_utilization
    foreach class $done {
      if {$class eq "data_outputs"} {
        set exception [list -to [all_outputs]]
      } elseif {[dict exists $members $class]} {
        set exception [list -to [dict get $members $class]]
      } else {
        continue
      }
      set_false_path -hold {*}$exception
      lappend exceptions $exception
    }
  }
  foreach exception $exceptions {
    unset_path_exceptions -hold {*}$exception
  }
}
