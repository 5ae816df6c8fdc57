# Floorplan and scan targets on the floorplan and placed databases (openroad -exit)

set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}
set placed_db $flow_dir/place.odb
if {[info exists ::env(PLACED_DB)]} {
  set placed_db $::env(PLACED_DB)
}
set chains_file $flow_dir/scan_chains.txt
if {[info exists ::env(SCAN_CHAINS)]} {
  set chains_file $::env(SCAN_CHAINS)
}
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc open_block {path} {
  if {![file exists $path]} {
    puts "FAIL input: $path is missing"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Utilization at floorplan: scan netlist cells and SRAMs over the core
set block [open_block $flow_dir/floorplan.odb]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {$area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
result utilization [expr {abs($utilization - 46.0) <= 1.0}] [format "%.2f%% at floorplan (46 +- 1)" $utilization]
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($aspect - 1.4) <= 0.005}] [format "die %.3f x %.3f um, aspect %.4f" [um $block [$die dx]] [um $block [$die dy]] $aspect]

# Placed design
set block [open_block $placed_db]
set tech [[$block getDataBase] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]

# SRAMs: bank row on the north edge in index order, pairs MY and R0, result buffers east
set banks {}
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  if {[regexp {bank\D*?(\d+)} [$inst getName] -> index]} {
    dict set banks $index $inst
  } else {
    lappend buffers $inst
  }
}
result sram_count [expr {[dict size $banks] == 8 && [llength $buffers] == 2}] "[dict size $banks] banks, [llength $buffers] result buffers"
# Flush means within one M4 track of the core edge, where the SRAM pins land on the tracks
set grid_y [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
set previous_x -1
set row_ok 1
set detail {}
foreach index [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $index]
  set box [$inst getBBox]
  set expected [expr {$index % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected || [$core yMax] - [$box yMax] >= $grid_y || [$box xMin] <= $previous_x} {
    set row_ok 0
    lappend detail "bank $index [$inst getOrient] at [um $block [$box xMin]] [um $block [$box yMin]]"
  }
  set previous_x [$box xMin]
}
result bank_row $row_ok [expr {$row_ok ? "eight banks along the north edge, MY and R0 pairs in index order" : [join $detail {, }]}]
set east_ok 1
foreach inst $buffers {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0" || [$core xMax] - [$box xMax] > [expr {[$block getDbUnitsPerMicron]}]} {
    set east_ok 0
  }
}
result result_buffers $east_ok "result buffers R0 against the east core edge"

# Lanes: each lane's flops in the column under its bank, below the bank row
set row_x0 [[[dict get $banks 0] getBBox] xMin]
set row_x1 [[[dict get $banks 7] getBBox] xMax]
set row_y0 [[[dict get $banks 0] getBBox] yMin]
set pitch [expr {double($row_x1 - $row_x0) / 8}]
set lane_flops {}
set lane_inside {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![regexp {^g_lane\[(\d+)\]\.} [string map {\\ {}} [$inst getName]] -> index]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set x0 [expr {$row_x0 + $index * $pitch}]
  dict incr lane_flops $index
  if {$x >= $x0 && $x < $x0 + $pitch && [$box yMax] <= $row_y0} {
    dict incr lane_inside $index
  }
}
set lanes_ok [expr {[dict size $lane_flops] == 8}]
set detail {}
foreach index [lsort -integer [dict keys $lane_flops]] {
  set inside [expr {[dict exists $lane_inside $index] ? [dict get $lane_inside $index] : 0}]
  set share [expr {100.0 * $inside / [dict get $lane_flops $index]}]
  if {$share < 90.0} {
    set lanes_ok 0
  }
  lappend detail [format "lane %d %.0f%%" $index $share]
}
result lane_columns $lanes_ok "flops under their own bank (at least 90%): [join $detail {, }]"

# Keep-outs: no standard cell within 1 um of an SRAM
set halo [expr {[$block getDbUnitsPerMicron]}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach ram [concat [dict values $banks] $buffers] {
    set keep [$ram getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
result keep_out [expr {$intruders == 0}] "$intruders cells within 1 um of an SRAM"

# Pin sides and layers
set wrong {}
set supply_wrong {}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set south_span [expr {50 * [$block getDbUnitsPerMicron]}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M9"} {
          lappend supply_wrong "$name on $layer"
        }
        continue
      }
      if {[string match s_mat_* $name] || [string match s_x_* $name]} {
        set ok [expr {[$box xMin] == [$die xMin]}]
      } elseif {[string match m_res_* $name]} {
        set ok [expr {[$box xMax] == [$die xMax]}]
      } else {
        set ok [expr {[$box yMin] == [$die yMin] && abs(([$box xMin] + [$box xMax]) / 2 - $middle) <= $south_span}]
      }
      if {!$ok || $layer ni {M4 M5}} {
        lappend wrong "$name on $layer at [um $block [$box xMin]] [um $block [$box yMin]]"
      }
    }
  }
}
result pin_sides [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join [lrange $wrong 0 9] {, }] : "streams west, results east, the rest south of the middle, on M4 and M5"}]
result supply_pins [expr {[llength $supply_wrong] == 0}] [expr {[llength $supply_wrong] ? [join $supply_wrong {, }] : "VDD and VSS pins on M9 only"}]

# Routing layers: the flow's settings and the database
set max_layer [$block getMaxRoutingLayer]
set max_name [expr {$max_layer > 0 ? [[$tech findRoutingLayer $max_layer] getName] : "unset"}]
result routing_layer_setting [expr {$max_name eq "M7"}] "highest signal routing layer in the database: $max_name"

# Wire segments of a routed net as {layer xmin xmax}, vias left out
proc wire_segments {wire} {
  set segments {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} continue
      lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape xMax]]
    }
  }
  return $segments
}

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach segment [wire_segments $wire] {
    if {[lindex $segment 0] in {M8 M9}} {
      incr high_wires
    }
  }
}
result signal_layers [expr {$high_wires == 0}] "$high_wires signal wire shapes on M8 or M9"

# Reserved M7 tracks: blocked over the die, and free of every other M7 shape
set m7 [$tech findLayer M7]
set half [expr {[$m7 getWidth] / 2}]
set reserved {}
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$index % 3 == 0} {
    lappend reserved $x
  }
  incr index
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set unblocked 0
foreach x $reserved {
  if {![dict exists $blocked $x]} {
    incr unblocked
  }
}
result m7_obstructions [expr {$unblocked == 0 && [llength $reserved] > 0}] "[llength $reserved] reserved tracks, $unblocked without an obstruction"

proc on_reserved {x0 x1} {
  global reserved half
  foreach x $reserved {
    if {$x1 > $x - $half && $x0 < $x + $half} {
      return 1
    }
  }
  return 0
}
set shapes 0
set clashes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set boxes {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $m7} {
            lappend boxes [list [expr {$centre + [$via_box xMin]}] [expr {$centre + [$via_box xMax]}]]
          }
        }
      } elseif {[$box getTechLayer] eq $m7} {
        lappend boxes [list [$box xMin] [$box xMax]]
      }
      foreach span $boxes {
        incr shapes
        if {[on_reserved {*}$span]} {
          lappend clashes "[$net getName] at [um $block [lindex $span 0]]"
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach segment [wire_segments $wire] {
    lassign $segment layer x0 x1
    if {$layer eq "M7"} {
      incr shapes
      if {[on_reserved $x0 $x1]} {
        lappend clashes "[$net getName] at [um $block $x0]"
      }
    }
  }
}
result m7_reserved_tracks [expr {[llength $clashes] == 0}] [expr {[llength $clashes] ? [join [lrange $clashes 0 9] {, }] : "$shapes M7 shapes, none on a reserved track"}]

# Scan chains: traced from scan_in to scan_out through buffers
proc clock_of {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input {CLK A} {
      set source [[$iterm getInst] findITerm $input]
      if {$source ne "NULL" && [$source getNet] ne "NULL"} {
        return [clock_of [$source getNet]]
      }
    }
  }
  return ""
}

# The next chain element behind a net: an SI pin or an output port, found through
# buffers and inverters that repair may have put in; returns {kind object inversions}.
proc next_stage {net {depth 0}} {
  set through {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      return [list flop $inst 0]
    }
    if {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
      lappend through [list $inst [string match INV* $master]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list port [$bterm getName] 0]
    }
  }
  if {$depth > 8} {
    return {}
  }
  foreach item $through {
    lassign $item inst inverting
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      set found [next_stage [$term getNet] [expr {$depth + 1}]]
      if {$found ne {}} {
        lset found 2 [expr {[lindex $found 2] + $inverting}]
        return $found
      }
    }
  }
  return {}
}

set all_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr all_flops
  }
}
# Chain order as the flow describes it
set described {}
set order_notes {}
if {![file exists $chains_file]} {
  lappend order_notes "$chains_file is missing"
} else {
  set stream [open $chains_file]
  set current ""
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^chain (\d+) clock \S+ length \d+ parity [01]$} $line -> current]} {
      dict set described $current {}
    } elseif {$current ne "" && [regexp {^\s+(\S+)$} $line -> flop]} {
      dict lappend described $current [string map {\\ {}} $flop]
    } elseif {[string trim $line] ne ""} {
      lappend order_notes "unparsed line in $chains_file: [string range $line 0 80]"
      break
    }
  }
  close $stream
}

set chained 0
set chain_ok 1
set chain_notes {}
for {set index 0} {$index < 8} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    set chain_ok 0
    lappend chain_notes "chain $index has no scan_in net"
    continue
  }
  set net [$bterm getNet]
  set clocks {}
  set length 0
  set inversions 0
  set last ""
  set end ""
  set traced {}
  for {set step 0} {$step < 100000} {incr step} {
    set stage [next_stage $net]
    if {$stage eq {}} break
    incr inversions [lindex $stage 2]
    switch [lindex $stage 0] {
      flop {
        set flop [lindex $stage 1]
        dict set clocks [clock_of [[$flop findITerm CLK] getNet]] 1
        incr length
        incr inversions
        set last [$flop getName]
        lappend traced [string map {\\ {}} $last]
        set net [[$flop findITerm QN] getNet]
      }
      port {
        set end [lindex $stage 1]
        break
      }
    }
  }
  incr chained $length
  set ok [expr {$end eq "scan_out\[$index\]" && [dict size $clocks] == 1 && $length > 0 && ![string match *u_stage1 [string map {\\ {}} $last]]}]
  if {!$ok} {
    set chain_ok 0
  }
  lappend chain_notes "chain $index: $length flops on [join [dict keys $clocks] ,], parity [expr {$inversions % 2}], ends at '$end'"
  if {[llength $order_notes] == 0} {
    set listed [expr {[dict exists $described $index] ? [dict get $described $index] : {}}]
    if {$listed ne $traced} {
      set position 0
      while {$position < [llength $traced] && [lindex $traced $position] eq [lindex $listed $position]} {
        incr position
      }
      lappend order_notes "chain $index differs from the description at flop $position: traced '[lindex $traced $position]', described '[lindex $listed $position]'"
    }
  }
}
result scan_chains [expr {$chain_ok && $chained == $all_flops}] "$chained of $all_flops scan flops in 8 chains"
result scan_chain_order [expr {[llength $order_notes] == 0 && [dict size $described] == 8}] \
  [expr {[llength $order_notes] ? [join $order_notes {; }] : "traced order of every chain equals $chains_file"}]
foreach note $chain_notes {
  puts "  $note"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
