# Final netlist with the SPEF timed by OpenSTA at one corner (VIEWS_DIR, FLOW_DIR, CORNER)

source [file join [file dirname [info script]] views_common.tcl]
source flow/platform.tcl
suppress_msg 1212

set views $::env(VIEWS_DIR)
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
# Drivers of no load (the clock tree's dummy loads) have no net to annotate and are left out
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing 0
set floating 0
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr missing
    if {$missing <= 5} {
      puts "  no parasitics for $name"
    }
  } else {
    incr floating
  }
}
set parsed [regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $text -> unannotated partial]
check [expr {$parsed && $missing == 0 && $partial == 0 && $unannotated == $missing + $floating}] \
  "spef: [expr {$parsed ? "$unannotated drivers without parasitics ($floating of them drive no load), $partial with part of them" : "annotation report not parsed"}]"

# The timing model's own constraints, so that both sides see the same port budgets
set ::clock_tree_built 1
read_standalone_sdc $views/mealhada_spmv_model.sdc
set worst [worst_slack -max]
check [expr {$worst >= 0}] "netlist $corner: worst setup slack [format %.1f $worst] ps with the model's SDC"
print_figures netlist.$corner [dict merge [interface_figures] [dict create clk_arrival [register_clock_arrival clk] pclk_arrival [register_clock_arrival pclk]]]
finish
