# Hold buffers of a final database by the endpoints they serve: hold<n> from repair_timing and
# eco_hold_<n> from the routing ECO's fallback
# Usage: HOLD_BUFFERS_DB=final.odb HOLD_BUFFERS_OUT=summary.csv [HOLD_BUFFERS_MAX=n] openroad -no_init -no_splash -exit -threads 2 tests/own/hold_buffers.tcl

proc fail {reason} {
  puts "HOLD_BUFFERS FAIL: $reason"
  exit 1
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Inputs
set db_file build/flow/final.odb
if {[info exists ::env(FLOW_DIR)]} {
  set db_file $::env(FLOW_DIR)/final.odb
}
if {[info exists ::env(HOLD_BUFFERS_DB)]} {
  set db_file $::env(HOLD_BUFFERS_DB)
}
set out_file ""
if {[info exists ::env(HOLD_BUFFERS_OUT)]} {
  set out_file $::env(HOLD_BUFFERS_OUT)
  file delete $out_file
}
set limit ""
if {[info exists ::env(HOLD_BUFFERS_MAX)]} {
  set limit $::env(HOLD_BUFFERS_MAX)
  if {![string is digit -strict $limit]} {
    fail "HOLD_BUFFERS_MAX '$limit' is not a count"
  }
}

if {![file isfile $db_file]} {
  fail "$db_file is missing"
}
set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $db_file} message]} {
  fail "$db_file can't be read: $message"
}
set chip [$db getChip]
if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
  fail "$db_file holds no block"
}
set block [$chip getBlock]
set instances [$block getInsts]
if {[llength $instances] == 0} {
  fail "$db_file has no instances"
}

# Sink classes
set units {
  gather       {^u_gather\.}
  lanes        {^g_lane\[[0-9]+\]\.}
  decoder      {^u_decoder\.}
  matrix_input {^u_mat_in\.}
  x_load       {^u_xload\.}
  permutation  {^u_permute\.}
  control      {^(u_apb|u_cdc|u_ctrl|u_clk_reset|u_pclk_reset)\.}
}
set classes {si se}
foreach {unit pattern} $units {
  lappend classes d_$unit
}
foreach {unit pattern} $units {
  lappend classes logic_$unit
}
lappend classes clock_gate_enable sram output_port buffer_input

proc unit_of {name} {
  global units
  foreach {unit pattern} $units {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return ""
}

# A cell without a clock pin counts as combinational.
proc combinational {master} {
  global combinational_masters
  set name [$master getName]
  if {![dict exists $combinational_masters $name]} {
    set clocked 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    dict set combinational_masters $name [expr {[$master getType] eq "CORE" && !$clocked}]
  }
  return [dict get $combinational_masters $name]
}
set combinational_masters {}

proc sink_class {iterm} {
  set inst [$iterm getInst]
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  set cell [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {$cell eq "fakeram7_256x32"} {
    return sram
  }
  if {[string match SDFH* $cell]} {
    switch $pin {
      SI {return si}
      SE {return se}
      D {
        set unit [unit_of $name]
        return [expr {$unit eq "" ? "" : "d_$unit"}]
      }
    }
    return ""
  }
  if {[string match ICG* $cell]} {
    return [expr {$pin in {ENA SE} ? "clock_gate_enable" : ""}]
  }
  if {[combinational $master]} {
    set unit [unit_of $name]
    return [expr {$unit eq "" ? "" : "logic_$unit"}]
  }
  return ""
}

proc repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Final sinks behind a net through buffers and inverters, as {class description} pairs.
# A load that fits no class gets an empty class, and a net without loads a dead entry.
proc final_sinks {net depth} {
  if {$depth > 100} {
    fail "buffer chain deeper than 100 at net [plain [$net getName]]"
  }
  set sinks {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[repeater $inst] && $pin eq "A"} {
      set next [output_net $inst]
      if {$next eq "NULL"} {
        lappend sinks [list dead "[plain [$inst getName]] has no output net"]
      } else {
        lappend sinks {*}[final_sinks $next [expr {$depth + 1}]]
      }
      continue
    }
    lappend sinks [list [sink_class $iterm] "[plain [$inst getName]]/$pin ([[$inst getMaster] getName])"]
  }
  foreach bterm [$net getBTerms] {
    incr loads
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks [list output_port [plain [$bterm getName]]]
    } else {
      lappend sinks [list "" "port [plain [$bterm getName]] ([$bterm getIoType])"]
    }
  }
  if {$loads == 0} {
    lappend sinks [list dead "net [plain [$net getName]] has no load"]
  }
  return $sinks
}

# The real driver behind a buffer's input, through buffers: {port name}, {cell name} or {"" reason}
proc chain_start {inst depth} {
  if {$depth > 100} {
    return [list "" "buffer chain deeper than 100 at [plain [$inst getName]]"]
  }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return [list "" "[plain [$inst getName]]/A is unconnected"]
  }
  set net [$input getNet]
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list port [plain [$bterm getName]]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list cell [$iterm getInst]]
    }
  }
  if {[llength $drivers] != 1} {
    return [list "" "net [plain [$net getName]] has [llength $drivers] drivers"]
  }
  lassign [lindex $drivers 0] kind driver
  if {$kind eq "port"} {
    return [list port $driver]
  }
  if {[repeater $driver]} {
    return [chain_start $driver [expr {$depth + 1}]]
  }
  return [list cell [plain [$driver getName]]]
}

# Hold buffers by name
set hold_buffers {}
set masters {}
set problems {}
foreach inst $instances {
  if {![regexp {^(hold|eco_hold_)[0-9]+$} [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  dict incr masters $master
  if {[string match BUF* $master]} {
    lappend hold_buffers $inst
  } else {
    dict lappend problems "hold instances that are not buffers" "[$inst getName] ($master)"
  }
}
set total [tcl::mathop::+ 0 {*}[dict values $masters]]

# Sinks and chain starts
set sink_counts {}
set buffer_counts {}
set mixed {}
set port_starts {}
set dangling 0
foreach inst $hold_buffers {
  set name [$inst getName]
  set net [output_net $inst]
  if {$net eq "NULL"} {
    set sinks [list [list dead "$name has no output net"]]
  } else {
    set sinks [final_sinks $net 0]
  }

  set found {}
  set dead {}
  foreach sink $sinks {
    lassign $sink class description
    switch -- $class {
      dead {lappend dead $description}
      "" {dict lappend problems "unclassified sinks" "$name -> $description"}
      default {
        dict set found $class 1
      }
    }
  }

  # Sinks of the hold chain itself: each pin that a hold buffer drives, other than another hold buffer
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [regexp {^(hold|eco_hold_)[0-9]+$} [[$iterm getInst] getName]]} continue
      if {[repeater [$iterm getInst]]} {
        dict incr sink_counts buffer_input
      } else {
        set class [sink_class $iterm]
        if {$class ne ""} {
          dict incr sink_counts $class
        }
      }
    }
    foreach bterm [$net getBTerms] {
      dict incr sink_counts output_port
    }
  }
  # Dangling means that no branch of the chain reaches a load
  if {[llength $dead] > 0 && [dict size $found] == 0} {
    incr dangling
    dict lappend problems "dangling hold buffers" "$name: [lindex $dead 0]"
  } elseif {[llength $dead] > 0} {
    dict lappend problems "hold buffers with a dead branch" "$name: [lindex $dead 0]"
  }
  if {[dict size $found] == 1} {
    dict incr buffer_counts [dict keys $found]
  } elseif {[dict size $found] > 1} {
    dict incr buffer_counts mixed
    dict incr mixed [join [lsort [dict keys $found]] +]
  }

  lassign [chain_start $inst 0] kind driver
  if {$kind eq "port"} {
    regsub {\[[0-9]+\]$} $driver {} port
    dict incr port_starts $port
  } elseif {$kind eq ""} {
    dict lappend problems "chains without a driver" "$name: $driver"
  }
}

proc count {counts key} {
  return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}

# Report
puts "Hold buffers in $db_file"
puts [format "  %-34s %7d" instances [llength $instances]]
puts [format "  %-34s %7d" "hold buffers (hold<n>, eco_hold_<n>)" $total]
puts ""
puts "Masters"
foreach master [lsort [dict keys $masters]] {
  puts [format "  %-34s %7d" $master [dict get $masters $master]]
}
puts ""
# Sinks: the pins that hold buffers drive, each counted once for the buffer that drives it. Buffers:
# each hold buffer once, by the class of the final sinks behind it through every buffer, or mixed.
puts [format "  %-34s %7s %7s" "sink class" sinks buffers]
set sink_total 0
foreach class $classes {
  incr sink_total [count $sink_counts $class]
  puts [format "  %-34s %7d %7d" $class [count $sink_counts $class] [count $buffer_counts $class]]
}
puts [format "  %-34s %7s %7d" mixed - [count $buffer_counts mixed]]
puts [format "  %-34s %7d %7d" total $sink_total [tcl::mathop::+ 0 {*}[dict values $buffer_counts]]]
puts ""
puts "D pins and logic inputs over all units"
foreach group {d logic} {
  set sinks 0
  set buffers 0
  foreach {unit pattern} $units {
    incr sinks [count $sink_counts ${group}_$unit]
    incr buffers [count $buffer_counts ${group}_$unit]
  }
  puts [format "  %-34s %7d %7d" $group $sinks $buffers]
}
puts ""
puts "Mixed buffers by their classes"
foreach {classes_fed buffers} [lsort -stride 2 -index 1 -integer -decreasing $mixed] {
  puts [format "  %-34s %7d" $classes_fed $buffers]
}
puts ""
set port_total 0
foreach {port buffers} $port_starts {
  incr port_total $buffers
}
puts [format "%-36s %7d" "Chains from an input port" $port_total]
foreach {port buffers} [lsort -stride 2 -index 1 -integer -decreasing $port_starts] {
  puts [format "  %-34s %7d" $port $buffers]
}
puts [format "%-36s %7d" "Dangling hold buffers" $dangling]

# Summary for the run record
if {$out_file ne ""} {
  set channel [open $out_file w]
  puts $channel "class,count"
  foreach master [lsort [dict keys $masters]] {
    puts $channel "master_$master,[dict get $masters $master]"
  }
  foreach class $classes {
    puts $channel "sinks_$class,[count $sink_counts $class]"
  }
  puts $channel "sinks_total,$sink_total"
  foreach class [concat $classes mixed] {
    puts $channel "buffers_$class,[count $buffer_counts $class]"
  }
  puts $channel "input_port,$port_total"
  puts $channel "dangling,$dangling"
  puts $channel "total,$total"
  close $channel
  puts "Summary in $out_file"
}

# Verdict
set reasons {}
foreach {kind items} $problems {
  puts ""
  puts "$kind: [llength $items]"
  foreach item [lrange $items 0 19] {
    puts "  $item"
  }
  lappend reasons "[llength $items] $kind"
}
# None at all means a database from before hold repair
if {$total == 0} {
  lappend reasons "no instance named hold<n> or eco_hold_<n>"
}
if {$limit ne "" && $total > $limit} {
  lappend reasons "$total hold buffers, above the limit of $limit"
}
if {[llength $reasons] > 0} {
  fail [join $reasons {, }]
}
puts "HOLD_BUFFERS PASS: $total hold buffers"
