# Abstract read back by OpenROAD with the kit's technology LEF (VIEWS_DIR, WORK_DIR)

source [file join [file dirname [info script]] views_common.tcl]
source flow/platform.tcl

read_lef $tech_lef
read_lef $::env(VIEWS_DIR)/mealhada_spmv.lef

set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster mealhada_spmv]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  fail "lef: no macro mealhada_spmv"
  finish
}
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
proc um {dbu} {
  return [format %.3f [expr {$dbu / $::micron}]]
}

# Outline
set width [um [$master getWidth]]
set height [um [$master getHeight]]
check [expr {[$master getType] eq "BLOCK"}] "lef: class [$master getType]"
check [expr {$width == $die_width && $height == $die_height}] "lef: size $width x $height um, die $die_width x $die_height"

# Pins: signals on M4 and M5 at the edges, supplies on M9 only
set signal_pins {}
set supply_layers {}
set pin_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict lappend supply_layers $name $layer
      } else {
        dict incr pin_layers $layer
      }
    }
  }
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins $name
  }
}
set pin_file $::env(WORK_DIR)/lef.pins
set stream [open $pin_file w]
puts $stream [join [lsort $signal_pins] \n]
close $stream
check [expr {[llength $signal_pins] > 0}] "lef: [llength $signal_pins] signal pins on layers [dict keys $pin_layers]"
foreach net {VDD VSS} {
  set layers [lsort -unique [expr {[dict exists $supply_layers $net] ? [dict get $supply_layers $net] : {}}]]
  check [expr {$layers eq "M9"}] "lef: $net pin shapes on [expr {$layers eq {} ? {no layer} : $layers}]"
}

# Obstructions: M1 to M6 and M8 whole, none on M9, M7 strips with every third track open
set whole {}
set m7_boxes {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer eq "M7"} {
    lappend m7_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  } elseif {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$master getWidth] && [$box yMax] == [$master getHeight]} {
    lappend whole $layer
  } elseif {$layer eq "M9"} {
    lappend whole M9-part
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M8} {
  check [expr {$layer in $whole}] "lef: $layer obstructed over the whole outline"
}
check [expr {"M9" ni $whole && "M9-part" ni $whole}] "lef: no M9 obstruction beside the supply pins"

# The open M7 gaps must be the reserved tracks: one every three pitches across the whole width
set m7 [[ord::get_db_tech] findLayer M7]
set pitch [$m7 getPitch]
set wire [$m7 getWidth]
set full_height 1
foreach box $m7_boxes {
  if {[lindex $box 2] != 0 || [lindex $box 3] != [$master getHeight]} {
    set full_height 0
  }
}
check [expr {[llength $m7_boxes] > 0 && $full_height}] "lef: [llength $m7_boxes] M7 obstruction strips, each over the whole height"
set edges [lsort -integer -index 0 $m7_boxes]
set openings {}
set previous ""
foreach box $edges {
  if {$previous eq "" && [lindex $box 0] >= $pitch} {
    lappend openings [expr {[lindex $box 0] - $pitch + $wire / 2}]
  } elseif {$previous ne "" && [lindex $box 0] - $previous >= 2 * $pitch - $wire} {
    lappend openings [expr {$previous + $pitch - $wire / 2}]
  }
  set previous [expr {$previous eq "" ? [lindex $box 1] : max($previous, [lindex $box 1])}]
}
if {$previous ne "" && [$master getWidth] - $previous >= $pitch} {
  lappend openings [expr {$previous + $pitch - $wire / 2}]
}
set regular 1
for {set index 1} {$index < [llength $openings]} {incr index} {
  set step [expr {[lindex $openings $index] - [lindex $openings $index-1]}]
  if {abs($step - 3 * $pitch) > $wire / 2} {
    set regular 0
    fail "lef: M7 openings at [um [lindex $openings $index-1]] and [um [lindex $openings $index]] um are [um $step] um apart"
    break
  }
}
set expected [expr {int(ceil(double([$master getWidth]) / $pitch / 3))}]
check [expr {$regular && abs([llength $openings] - $expected) <= 1}] "lef: [llength $openings] open M7 tracks, one every [um [expr {3 * $pitch}]] um ($expected expected)"

finish
