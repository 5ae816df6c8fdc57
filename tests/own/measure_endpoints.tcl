# Writes the worst hold and setup path of every endpoint of a database (flow/endpoint_paths.tcl),
# one corner and one mode a session, with the parasitics of one stage:
#   MEASURE_DB          the database
#   MEASURE_PARASITICS  placement (the clock tree's estimate), global_route (the guides in the
#                       database), route_again (global route first, with the flow's settings, for a
#                       database saved before global route) or spef (MEASURE_SPEF)
#   MEASURE_CORNER      slow, typical or fast
#   MEASURE_MODE        func or shift
#   MEASURE_OUT         the CSV to write
#   MEASURE_SAVE        with route_again, also writes the routed database here
# Fails on a missing input, an unknown setting or a database without global routes.
# Run: FLOW_DIR=... THREADS=n openroad -exit tests/own/measure_endpoints.tcl

source flow/flow_common.tcl
source flow/endpoint_paths.tcl

proc measure_fail {message} {
  puts "MEASURE FAIL: $message"
  exit 1
}

foreach name {MEASURE_DB MEASURE_PARASITICS MEASURE_CORNER MEASURE_MODE MEASURE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    measure_fail "$name is not set"
  }
}
set db_file $::env(MEASURE_DB)
set parasitics $::env(MEASURE_PARASITICS)
set corner $::env(MEASURE_CORNER)
set mode $::env(MEASURE_MODE)
if {![file exists $db_file]} {
  measure_fail "$db_file is missing"
}
if {$parasitics ni {placement global_route route_again spef}} {
  measure_fail "unknown parasitics '$parasitics'"
}
if {$corner ni {slow typical fast}} {
  measure_fail "unknown corner '$corner'"
}
if {$mode ni {func shift}} {
  measure_fail "unknown mode '$mode'"
}
if {$parasitics eq "spef" && (![info exists ::env(MEASURE_SPEF)] || ![file exists $::env(MEASURE_SPEF)])} {
  measure_fail "spef parasitics need MEASURE_SPEF, an existing file"
}

set ::clock_tree_built 1
read_timing_views [list $corner]
read_db $db_file
set_parasitics_model
apply_dont_use
set_propagated_clock [all_clocks]
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    if {[catch {estimate_parasitics -global_routing} message]} {
      measure_fail "$db_file has no global routes to estimate from: $message"
    }
  }
  route_again {
    # The settings of flow/global_route.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
    if {[info exists ::env(MEASURE_SAVE)]} {
      write_db $::env(MEASURE_SAVE)
    }
  }
  spef {
    read_spef $::env(MEASURE_SPEF)
  }
}
read_constraints $mode
set_propagated_clock [all_clocks]
set rows [write_endpoint_paths $::env(MEASURE_OUT)]
if {$rows == 0} {
  measure_fail "no timed endpoint in $db_file"
}
puts [format "MEASURE DONE: %s, %s parasitics, %s corner, mode %s, %d paths" [file tail $db_file] $parasitics $corner $mode $rows]
