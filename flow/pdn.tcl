# Power grid: M1/M2 rails, M5/M6 straps, M7 stubs on free tracks, M8/M9 straps, pins on M9

source flow/flow_common.tcl
open_stage floorplan slow

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Each M8 strap covers one pair of M6 straps (offsets are strap centres), so that the
# M7 stubs can join every second M6 strap of a net to the M8 strap above it.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 0.705
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between M8 and M9 break the deck's cut spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid: M5 straps across the M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x32 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.0 -offset 0.8
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# M7 stubs
# Every third M7 track is reserved, so M7 power is single-track stubs on free tracks,
# each with a V6 and a V7 cut, wherever an M8 strap lies over an M6 strap of its net.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set half_width [expr {[$m7 getWidth] / 2}]
set tracks [[$block findTrackGrid $m7] getGridX]
set stride 9
set stubs 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set m6_boxes {}
  set m8_boxes {}
  foreach box [$swire getWires] {
    if {[$box isVia]} continue
    if {[$box getTechLayer] eq $m6} {
      lappend m6_boxes $box
    } elseif {[$box getTechLayer] eq $m8} {
      lappend m8_boxes $box
    }
  }
  foreach upper $m8_boxes {
    foreach lower $m6_boxes {
      set y0 [expr {max([$upper yMin], [$lower yMin])}]
      set y1 [expr {min([$upper yMax], [$lower yMax])}]
      set x0 [expr {max([$upper xMin], [$lower xMin]) + 100}]
      set x1 [expr {min([$upper xMax], [$lower xMax]) - 100}]
      if {$y1 - $y0 < [$lower getDY]} continue
      set y [expr {($y0 + $y1) / 2}]
      set index 0
      foreach x $tracks {
        # free tracks only: index 1 modulo 3, every third of those
        if {$index % $stride == 1 && $x >= $x0 && $x <= $x1} {
          odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] $y0 [expr {$x + $half_width}] $y1 STRIPE
          odb::dbSBox_create $swire $via67 $x $y STRIPE
          odb::dbSBox_create $swire $via78 $x $y STRIPE
          incr stubs
        }
        incr index
      }
    }
  }
}
puts "M7 stubs: $stubs"

check_supplies
save_stage pdn
