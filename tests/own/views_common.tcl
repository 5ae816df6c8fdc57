# Result lines shared by the read-back scripts

# Die of the floorplan, um
set die_width 191.808
set die_height 137.160

set ::failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc check {condition message} {
  if {$condition} {
    puts "PASS: $message"
  } else {
    fail $message
  }
}

proc finish {} {
  puts "FINISHED: $::failures failures"
  exit [expr {$::failures ? 1 : 0}]
}

# Port figures compared between the abstract and the netlist with parasitics, ps, all against
# the clk edge at the block's clk pin: the latest and earliest arrival at an output, and the
# latest and earliest arrival at an input that still meets setup and hold.
proc path_to {side args} {
  return [lindex [find_timing_paths -path_delay $side {*}$args] 0]
}

proc path_arrival {path_end} {
  return [get_property [lindex [get_property $path_end points] end] arrival]
}

proc port_arrival {path_end} {
  return [get_property [lindex [get_property $path_end points] 0] arrival]
}

proc port_figures {output input} {
  set figures {}
  set end [path_to max -to [get_ports $output]]
  dict set figures out_max [path_arrival $end]
  set end [path_to min -to [get_ports $output]]
  dict set figures out_min [path_arrival $end]
  set end [path_to max -from [get_ports $input]]
  dict set figures in_latest [expr {[port_arrival $end] + [get_property $end slack]}]
  set end [path_to min -from [get_ports $input]]
  dict set figures in_earliest [expr {[port_arrival $end] - [get_property $end slack]}]
  return $figures
}

proc print_figures {prefix figures} {
  dict for {key value} $figures {
    puts [format "FIGURE %s.%s %.1f" $prefix $key $value]
  }
}
