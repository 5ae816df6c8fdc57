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

# Reads a hand-off SDC, which must stand alone: no line sources another file, and after reading,
# the port budgets' helpers of the flow's own SDC are not defined in this session.
proc read_standalone_sdc {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set sourced [regexp -all -line {^\s*source\s} $text]
  if {[catch {read_sdc $path} message]} {
    fail "[file tail $path]: not read ($message)"
    finish
  }
  set helpers [llength [info commands ::at_mean_arrival]][llength [info commands ::mean_clock_arrival]]
  check [expr {$sourced == 0 && $helpers eq "00"}] \
    "[file tail $path]: stands alone ($sourced lines that source a file; port-budget helpers defined after reading: [expr {$helpers eq "00" ? "none" : "yes"}])"
}

# Mean arrival of a clock's rising edge, midway between early and late, at the clock pins of the
# registers it reaches, ps
proc register_clock_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} continue
    set sum [expr {$sum + ($early + $late) / 2}]
    incr count
  }
  if {$count == 0} {
    fail "no register clock pin of $clock has an arrival"
    return 0.0
  }
  return [expr {$sum / $count}]
}

# Port figures compared between the abstract and the netlist with parasitics, ps, all against
# the clock edge at the block's clock pin: the latest and earliest arrival at an output, and the
# latest and earliest arrival at an input that still meets setup and hold. With a clock named,
# only paths that it launches (to outputs) or captures (from inputs) count: the crossings'
# exceptions would make the others meaningless here.
proc path_to {side args} {
  return [lindex [find_timing_paths -path_delay $side {*}$args] 0]
}

proc path_arrival {path_end} {
  return [get_property [lindex [get_property $path_end points] end] arrival]
}

proc port_arrival {path_end} {
  return [get_property [lindex [get_property $path_end points] 0] arrival]
}

proc port_figures {output input {clock ""}} {
  set launch {}
  set capture {}
  if {$clock ne ""} {
    set launch [list -from [get_clocks $clock]]
    set capture [list -to [get_clocks $clock]]
  }
  set figures {}
  set end [path_to max {*}$launch -to [get_ports $output]]
  dict set figures out_max [path_arrival $end]
  set end [path_to min {*}$launch -to [get_ports $output]]
  dict set figures out_min [path_arrival $end]
  set end [path_to max -from [get_ports $input] {*}$capture]
  dict set figures in_latest [expr {[port_arrival $end] + [get_property $end slack]}]
  set end [path_to min -from [get_ports $input] {*}$capture]
  dict set figures in_earliest [expr {[port_arrival $end] - [get_property $end slack]}]
  return $figures
}

# The block's interfaces: clock, input ports and output ports. Each interface's inputs share one
# input delay and its outputs one output delay, so the worst path of the group gives its figure.
set ::interfaces {
  s_mat {clk {s_mat_tdata[*] s_mat_tvalid s_mat_tlast} {s_mat_tready}}
  s_x {clk {s_x_tdata[*] s_x_tvalid s_x_tlast} {s_x_tready}}
  m_res {clk {m_res_tready} {m_res_tdata[*] m_res_tvalid m_res_tlast}}
  apb {pclk {s_apb_paddr[*] s_apb_psel s_apb_penable s_apb_pwrite s_apb_pwdata[*]} {s_apb_prdata[*] s_apb_pready s_apb_pslverr}}
}

# Figures of every interface, keyed INTERFACE.KEY, against the edge of the interface's clock
# Combinational paths from inputs to outputs (the APB's pslverr) are set aside in both sessions.
proc interface_figures {} {
  set_false_path -from [all_inputs] -to [all_outputs]
  set figures {}
  dict for {name spec} $::interfaces {
    lassign $spec clock inputs outputs
    dict for {key value} [port_figures $outputs $inputs $clock] {
      dict set figures $name.$key $value
    }
  }
  return $figures
}

proc print_figures {prefix figures} {
  dict for {key value} $figures {
    puts [format "FIGURE %s.%s %.1f" $prefix $key $value]
  }
}
