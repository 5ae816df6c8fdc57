# Timing of the ECO's result, one mode and one corner a session, against the sign-off bars

source flow/flow_common.tcl
source flow/slew.tcl
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

set ::clock_tree_built 1
read_timing_views [list $corner]
read_db $flow_dir/eco.odb
set_parasitics_model
apply_dont_use
read_spef $flow_dir/eco_check.spef
read_constraints $mode
set_propagated_clock [all_clocks]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_pins [slew_violators]
puts [format "ECO check %s %s: setup %.1f ps, hold %.1f ps, %d pins over the slew limit" $mode $corner $setup $hold [llength $slew_pins]]
if {$setup < 0 || $hold < 0} {
  report_checks -path_delay [expr {$setup < 0 ? "max" : "min"}] -format full_clock_expanded -digits 1
  flow_error [format "eco.odb misses timing in mode %s at the %s corner: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
}
if {[llength $slew_pins]} {
  flow_error "eco.odb has [llength $slew_pins] pins over the slew limit in mode $mode at the $corner corner: [lrange $slew_pins 0 4]"
}
