# Floorplan: scan flops, outline, SRAM placement, pins, M7 reservation, taps

source flow/flow_common.tcl
source flow/scan.tcl

read_physical_views
read_timing_views slow
read_verilog $flow_dir/synth.v
link_design mealhada_spmv
apply_dont_use

# Scan flops
# The swap comes first, because the outline is sized on the scan netlist.
set swapped [swap_scan_flops]
puts "Scan flops: $swapped"
read_constraints

# Outline at 1.4:1 and 46% utilization of cells and SRAMs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.46
set aspect 1.4
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# The die is 1.4:1, its height in steps of two rows and its width in steps of eight
# sites, so that the core edges lie on the rows, the sites and the M5 tracks.
set height_step 0.54
set width_step 0.432
set margin 2.16
set start [expr {int((sqrt($core_target / $aspect) + 2 * $margin) / $height_step)}]
set best_error ""
for {set steps [expr {$start - 4}]} {$steps <= $start + 4} {incr steps} {
  set height [expr {$steps * $height_step}]
  set width [expr {$width_step * round($aspect * $height / $width_step)}]
  set error [expr {abs(($width - 2 * $margin) * ($height - 2 * $margin) - $core_target)}]
  if {$best_error eq "" || $error < $best_error} {
    set best_error $error
    set die_height $height
    set die_width $width
  }
}
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

set core_area [expr {$core_width * $core_height}]
set figures [format "cell area %.1f um2, macro area %.1f um2, die %.3f x %.3f um (aspect %.3f), core %.3f x %.3f um (%.1f um2), utilization %.2f%%" \
  $cell_area $macro_area $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $core_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts "Floorplan: $figures"
file mkdir $flow_dir/reports
set stream [open $flow_dir/reports/floorplan.txt w]
puts $stream $figures

# SRAMs by master and name
set banks {}
set result_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  set name [$inst getName]
  if {[regexp {bank\D*?(\d+)} $name -> index]} {
    dict set banks $index $inst
  } elseif {[regexp {result|buffer} $name]} {
    lappend result_buffers $inst
  } else {
    flow_error "SRAM $name is neither an x bank nor a result buffer"
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || [llength $result_buffers] != 2} {
  flow_error "expected x banks 0 to 7 and two result buffers, found banks [dict keys $banks] and [llength $result_buffers] buffers"
}
set ram_master [[dict get $banks 0] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]

proc snap_down {value step} {
  return [expr {$step * floor($value / $step + 1e-9)}]
}

proc place_sram {inst x y orientation} {
  global macro_grid_x macro_grid_y
  set x [snap_down $x $macro_grid_x]
  set y [snap_down $y $macro_grid_y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  return [list $x $y]
}

# Result buffers: an east column flush with the core's north-east corner, pins facing west
set result_buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $result_buffers]
# The two stand 0.96 um apart. Abutted, the upper one's rd_out[0] pin lies 48 nm above the lower
# one's M4 obstruction, and the router leaves a spacing marker there that no iteration removes.
set result_x [expr {$core_x1 - $ram_width}]
set result_top $core_y1
set stack_gap 0.96
foreach inst $result_buffers {
  lassign [place_sram $inst $result_x [expr {$result_top - $ram_height}] R0] x result_y
  puts $stream "result buffer [$inst getName] at $x $result_y R0"
  set result_top [expr {$result_y - $stack_gap}]
}

# x banks: a row along the north edge of the middle. Pairs face each other across a pin
# channel (left bank MY, right bank R0) and pairs stand back to back, so no row between
# two SRAMs is narrower than a channel. The row ends a logic channel short of the result column.
set channel_min 15.0
set east_gap 16.0
set west_width [expr {0.12 * $core_width}]
set row_span [expr {$result_x - $east_gap - ($core_x0 + $west_width)}]
set channel [expr {($row_span - 8 * $ram_width) / 4}]
if {$channel < $channel_min} {
  set channel $channel_min
  set west_width [expr {$result_x - $east_gap - 8 * $ram_width - 4 * $channel - $core_x0}]
  if {$west_width < $channel_min} {
    flow_error "core too narrow for the bank row (west column $west_width um)"
  }
}
set bank_y [expr {$core_y1 - $ram_height}]
set x [expr {$core_x0 + $west_width}]
foreach index {0 1 2 3 4 5 6 7} {
  set inst [dict get $banks $index]
  set x [expr {$macro_grid_x * ceil($x / $macro_grid_x - 1e-9)}]
  if {$index % 2 == 0} {
    lassign [place_sram $inst $x $bank_y MY] placed_x placed_y
    set x [expr {$x + $ram_width + $channel}]
  } else {
    lassign [place_sram $inst $x $bank_y R0] placed_x placed_y
    set x [expr {$placed_x + $ram_width}]
  }
  puts $stream "bank $index [$inst getName] at $placed_x $placed_y [$inst getOrient]"
}
puts $stream [format "pin channel %.2f um, west column %.2f um" $channel $west_width]
close $stream
check_macros

# Pins: streams west, results east, APB, clocks, resets and scan south of the middle
set middle [expr {$die_width / 2}]
set split [expr {0.55 * $die_height}]
set_io_pin_constraint -region left:[format %.3f $split]-[format %.3f [expr {$die_height - 2}]] \
  -pin_names [get_ports {s_x_*}]
set_io_pin_constraint -region left:2-[format %.3f $split] -pin_names [get_ports {s_mat_*}]
set_io_pin_constraint -region right:[format %.3f [expr {$result_y - 10}]]-[format %.3f [expr {$die_height - 2}]] \
  -pin_names [get_ports {m_res_*}]
set_io_pin_constraint -region bottom:[format %.3f [expr {$middle - 40}]]-[format %.3f [expr {$middle + 40}]] \
  -pin_names [get_ports {s_apb_* clk pclk rst_n presetn scan_*}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Reserved M7 tracks
# Every third M7 track belongs to the buses that cross the slice, so each one
# is blocked over the whole die. Tracks count from the die's first M7 track.
set m7 [[ord::get_db_tech] findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set die_top [[$block getDieArea] yMax]
set reserved 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$reserved % 3 == 0} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $die_top
  }
  incr reserved
}
puts "M7 tracks: $reserved, reserved [expr {($reserved + 2) / 3}]"

# Taps within the kit's distance, rows kept clear beside the SRAMs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary_tag -endcap_master TAPCELL_ASAP7_75t_$primary_tag \
  -halo_width_x 1.0 -halo_width_y 1.0

save_stage floorplan
