# Placement: global placement, scan stitching, repair, detailed placement

source flow/flow_common.tcl
source flow/scan.tcl
open_stage pdn slow

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Placement regions
# Each region holds one unit's cells, found by instance path, at the placement density.
# The global placer keeps every cell outside a group out of all regions, so the regions
# stop a channel short of each other for the gather logic and the port and timing buffers.
# With its padding and pin-density growth the placer sees the regions about 80% full, and
# raises their target density to that with a warning (GPL-0302).
set density 0.60
set channel 2.16
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc box_microns {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# Units by instance path
set banks {}
set result_buffers {}
set members {}
set unit_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    if {[regexp {bank\D*?(\d+)} $name -> index]} {
      dict set banks $index $inst
    } else {
      lappend result_buffers $inst
    }
    continue
  }
  if {[$inst isFixed]} continue
  if {[regexp {^g_lane\[(\d+)\]\.} $name -> index]} {
    set unit lane_$index
  } elseif {[regexp {^u_(mat_in|decoder|xload)\.} $name]} {
    set unit input
  } elseif {[regexp {^u_permute\.} $name]} {
    set unit permute
  } elseif {[regexp {^u_gather\.} $name]} {
    set unit gather
  } else {
    continue
  }
  dict lappend members $unit $inst
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[dict exists $unit_area $unit]} {
    set area [expr {$area + [dict get $unit_area $unit]}]
  }
  dict set unit_area $unit $area
}

proc make_region {name x0 y0 x1 y1} {
  global members unit_area
  set block [ord::get_db_block]
  if {$x0 >= $x1 || $y0 >= $y1 || $x0 < $::core_x0 || $y0 < $::core_y0 || $x1 > $::core_x1 || $y1 > $::core_y1} {
    flow_error [format "region %s (%.2f %.2f %.2f %.2f) does not fit in the core" $name $x0 $y0 $x1 $y1]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  set group [odb::dbGroup_create $block $name]
  $region addGroup $group
  foreach inst [dict get $members $name] {
    $group addInst $inst
  }
  set fill [expr {[dict get $unit_area $name] / (($x1 - $x0) * ($y1 - $y0))}]
  puts [format "Region %s: %d cells, %.1f um2 in %.2f %.2f %.2f %.2f, fill %.2f" $name \
    [llength [dict get $members $name]] [dict get $unit_area $name] $x0 $y0 $x1 $y1 $fill]
}

# Lanes: one column per bank below the crossbar band, which takes the gather logic
set halo 1.0
lassign [box_microns [dict get $banks 0]] row_x0 row_y0
lassign [box_microns [dict get $banks 7]] - - row_x1
set pitch [expr {($row_x1 - $row_x0) / 8}]
set band [expr {[dict get $unit_area gather] / ($density * ($row_x1 - $row_x0))}]
set lane_y1 [expr {$row_y0 - $halo - $band}]
foreach index {0 1 2 3 4 5 6 7} {
  set x0 [expr {$row_x0 + $index * $pitch + $channel / 2}]
  set x1 [expr {$x0 + $pitch - $channel}]
  set height [expr {[dict get $unit_area lane_$index] / ($density * ($x1 - $x0))}]
  make_region lane_$index $x0 [expr {$lane_y1 - $height}] $x1 $lane_y1
}

# Input stage, decoder and x load: the west column, centred on the stream pins
set pin_y {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [[$block getDieArea] xMin]} {
        lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
}
set centre [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
set x0 [expr {$core_x0 + $channel}]
set x1 [expr {$row_x0 - $halo - $channel}]
set height [expr {[dict get $unit_area input] / ($density * ($x1 - $x0))}]
set y0 [expr {min(max($centre - $height / 2, $core_y0), $core_y1 - $height)}]
make_region input $x0 $y0 $x1 [expr {$y0 + $height}]

# Permutation unit: between the last lane column and the result buffers, centred on them
set buffer_x0 $core_x1
set buffer_y0 $core_y1
set buffer_y1 $core_y0
foreach inst $result_buffers {
  lassign [box_microns $inst] bx0 by0 - by1
  set buffer_x0 [expr {min($buffer_x0, $bx0)}]
  set buffer_y0 [expr {min($buffer_y0, $by0)}]
  set buffer_y1 [expr {max($buffer_y1, $by1)}]
}
set x0 [expr {$row_x1 + $channel}]
set x1 [expr {$buffer_x0 - $halo - $channel / 2}]
set height [expr {[dict get $unit_area permute] / ($density * ($x1 - $x0))}]
set centre [expr {($buffer_y0 + $buffer_y1) / 2}]
set y0 [expr {min(max($centre - $height / 2, $core_y0), $core_y1 - $height)}]
make_region permute $x0 $y0 $x1 [expr {$y0 + $height}]

# Global placement
# Routability-driven mode was left out: at 46% the global routes had room without it.
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

# The regions guide global placement only. Kept, they fenced out the hold, repair and clock
# buffers that the later stages put beside cells of the lanes (DPL-0036 after hold repair).
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Scan chains by location
stitch_scan_chains $flow_dir/scan_chains.txt

# Port buffers
# buffer_ports leaves out the inputs under case analysis, so the test controls get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$primary_tag
foreach port {scan_en scan_mode} {
  insert_buffer -net [[[[ord::get_db_block] findBTerm $port] getNet] getName] -buffer_cell BUFx2_ASAP7_75t_$primary_tag \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Electrical repair
estimate_parasitics -placement
repair_design

# Detailed placement
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement

global_connect
estimate_parasitics -placement
write_timing_reports place

check_macros
check_supplies
check_constraints place
save_stage place
