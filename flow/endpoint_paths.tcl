# Endpoint paths: the worst hold and setup path of every timed endpoint, with the clock arrival at
# the registers that launch and capture it. Written by the flow's stages and by
# tests/own/measure_endpoints.tcl; read by tests/own/endpoint_classes.py, which classes the
# endpoints, counts those under a margin and measures skew between the registers that talk.
#
# Clock arrival of a register: its clock pin's rising-edge arrival, midway between the early and the
# late arrival of the loaded corner, in ps. Columns (comma-separated, one header line):
#   check       hold or setup
#   endpoint    the endpoint's pin (instance/pin) or port
#   cell        the endpoint's cell, or "port"
#   slack       ps
#   start       the path's startpoint pin or port
#   start_cell  the startpoint's cell, or "port"
#   launch      the launching register's clock arrival, ps, or "-" for a port
#   capture     the capturing register's clock arrival, ps, or "-" for a port
#   clocks      launch and capture clock, as "clk>clk"
#   leaves      "same" when the launching and capturing registers hang on one clock net, else "-"

# Clock pin of a register cell, or "" if the cell is no register
proc endpoint_clock_pin_name {cell} {
  if {[string match SDFH* $cell] || [string match DFF* $cell] || [string match ICG* $cell]} {
    return CLK
  }
  if {$cell eq "fakeram7_256x32"} {
    return clk
  }
  return ""
}

# Midway arrival of the rising clock at an instance's clock pin, ps; cached
proc endpoint_clock_arrival {inst_name cell} {
  upvar #0 endpoint_arrival_cache cache
  if {[info exists cache($inst_name)]} {
    return $cache($inst_name)
  }
  set pin_name [endpoint_clock_pin_name $cell]
  if {$pin_name eq ""} {
    set cache($inst_name) "-"
    return "-"
  }
  set pin [get_pins -quiet "[string map {\\ \\\\ \[ \\\[ \] \\\] * \\*} $inst_name]/$pin_name"]
  if {[llength $pin] != 1} {
    error "endpoint_paths: no clock pin $pin_name on $inst_name"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} {
    error "endpoint_paths: no clock arrival at $inst_name/$pin_name"
  }
  set cache($inst_name) [format %.2f [expr {($early + $late) / 2.0}]]
  set ::endpoint_leaf($inst_name) [get_full_name [[lindex $pin 0] net]]
  return $cache($inst_name)
}

proc endpoint_pin_fields {pin} {
  if {[$pin is_top_level_port]} {
    return [list [get_full_name $pin] port ""]
  }
  set inst [$pin instance]
  set cell [get_name [$inst cell]]
  return [list [get_full_name $pin] $cell [get_full_name $inst]]
}

# Writes every endpoint's worst hold and setup path. The clock arrivals are read after the paths are
# collected, since reading a pin's arrival updates the search and frees the paths found before.
proc write_endpoint_paths {path} {
  array unset ::endpoint_arrival_cache
  array unset ::endpoint_leaf
  set found {}
  foreach {check min_max} {hold min setup max} {
    foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set end_fields [endpoint_pin_fields [$path_end pin]]
      set start_path [[$path_end path] start_path]
      set start_fields [endpoint_pin_fields [$start_path pin]]
      set target [$path_end target_clk]
      set capture_clock [expr {$target eq "NULL" ? "-" : [get_name $target]}]
      set launch_clock "-"
      regexp {(?:^| )(clk|pclk) [v^]} [$start_path tag] -> launch_clock
      set slack [format %.2f [sta::time_sta_ui [$path_end slack]]]
      lappend found [list $check $end_fields $slack $start_fields "$launch_clock>$capture_clock"]
    }
  }
  set stream [open $path.new w]
  puts $stream "check,endpoint,cell,slack,start,start_cell,launch,capture,clocks,leaves"
  foreach row $found {
    lassign $row check end_fields slack start_fields clocks
    lassign $end_fields end_name end_cell end_inst
    lassign $start_fields start_name start_cell start_inst
    set capture [expr {$end_cell eq "port" ? "-" : [endpoint_clock_arrival $end_inst $end_cell]}]
    set launch [expr {$start_cell eq "port" ? "-" : [endpoint_clock_arrival $start_inst $start_cell]}]
    set leaves "-"
    if {$launch ne "-" && $capture ne "-" && $::endpoint_leaf($start_inst) eq $::endpoint_leaf($end_inst)} {
      set leaves same
    }
    puts $stream [join [list $check $end_name $end_cell $slack $start_name $start_cell $launch $capture $clocks $leaves] ,]
  }
  close $stream
  file rename -force $path.new $path
  puts "endpoint_paths: [llength $found] paths written to $path"
  return [llength $found]
}
