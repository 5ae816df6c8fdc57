# Constraints of one mode read by OpenSTA on the final netlist with the SPEF, and the slack of each
# interface (VIEWS_DIR, FLOW_DIR, MODE: func or shift, CORNER: SS or FF)

source [file join [file dirname [info script]] views_common.tcl]
source flow/platform.tcl
suppress_msg 1212

set views $::env(VIEWS_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
foreach lib [cell_libs $corner] {
  read_liberty $lib
}
read_liberty $ram_lib
read_verilog $views/mealhada_spmv.v
link_design mealhada_spmv
if {[catch {read_spef $views/mealhada_spmv.spef} message]} {
  fail "spef: not read ($message)"
  finish
}

# A pattern in the SDC that matches nothing is only a warning, so every warning counts
rename ::sta::sta_warn ::sta::sta_warn_unchecked
set ::sdc_warnings {}
proc ::sta::sta_warn {args} {
  lappend ::sdc_warnings [lindex $args end]
  ::sta::sta_warn_unchecked {*}$args
}
set ::clock_tree_built 1
read_standalone_sdc $views/$mode.sdc
check [expr {[llength $::sdc_warnings] == 0}] [string trim "$mode.sdc: read at $corner with [llength $::sdc_warnings] warnings [join $::sdc_warnings {; }]"]

# Worst slack of the paths from each interface's inputs and to its outputs
set interfaces {
  s_mat_in {s_mat_tdata[*] s_mat_tvalid s_mat_tlast}
  s_mat_out {s_mat_tready}
  s_x_in {s_x_tdata[*] s_x_tvalid s_x_tlast}
  s_x_out {s_x_tready}
  m_res_out {m_res_tdata[*] m_res_tvalid m_res_tlast}
  m_res_in {m_res_tready}
  apb_in {s_apb_paddr[*] s_apb_psel s_apb_penable s_apb_pwrite s_apb_pwdata[*]}
  apb_out {s_apb_prdata[*] s_apb_pready s_apb_pslverr}
  scan_in {scan_in[*]}
  scan_out {scan_out[*]}
  resets {rst_n presetn}
}
proc worst {side direction ports {capture {}}} {
  set to [expr {[llength $capture] ? [list -to [get_clocks $capture]] : {}}]
  set ends [find_timing_paths -path_delay $side -$direction [get_ports $ports] {*}$to -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set slacks [lmap end $ends {get_property $end slack}]
  return [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
}
dict for {name ports} $interfaces {
  set direction [expr {[string match *_out $name] ? "to" : "from"}]
  puts "SLACK $mode $corner $name setup [worst max $direction $ports] hold [worst min $direction $ports]"
}

# scan_en by the clock of its endpoints. In mode shift it reaches flops and clock gates of both
# clocks, and each side must have a setup and a hold path.
foreach clock {clk pclk} {
  set setup [worst max from scan_en $clock]
  set hold [worst min from scan_en $clock]
  puts "SLACK $mode $corner scan_en_$clock setup $setup hold $hold"
  if {$mode eq "shift"} {
    check [expr {$setup ne "none" && $hold ne "none"}] "$mode $corner: scan_en has setup and hold paths to $clock endpoints (setup $setup, hold $hold)"
  }
}
puts [format "SLACK %s %s all setup %.1f hold %.1f" $mode $corner [worst_slack -max] [worst_slack -min]]
finish
