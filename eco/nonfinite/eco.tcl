# ECO nonfinite: STATUS bit 6 added to the routed base in hand-mapped cells
#
# The base database is read as released. The new flops and gates are placed in the free sites
# nearest the logic that they serve, and only the filler cells under
# them are taken out. Each new flop is a scan flop on its neighbours' clock net, stitched into the
# nearest chain of its clock. The changed nets are routed incrementally and the chain description
# is written again from the stitched database.

source flow/flow_common.tcl
source flow/scan.tcl

set base_db $::env(BASE_DB)
set out_db $flow_dir/nonfinite.odb
file mkdir $flow_dir/reports
read_db $base_db
set block [ord::get_db_block]
set db [ord::get_db]
set flavour L

# Lookup helpers
# Every tap on the base netlist is found by a rule and checked, so that a base with another
# structure stops the script instead of receiving a wrong connection.
proc eco_error {message} {
  flow_error "ECO nonfinite: $message"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_error "no instance $name in the base"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_error "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    eco_error "[$inst getName] is a [master_of $inst], not $pattern"
  }
}

# The flop whose output a net carries, through buffers and inverters, with the inversion count
proc source_flop {net} {
  set inversions 0
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set master [master_of $driver]
    if {[string match SDFH* $master] || [string match DFFHQN* $master]} {
      return [list $driver [expr {($inversions + 1) % 2}]]
    }
    if {[string match BUF* $master] || [string match HB* $master]} {
      set net [pin_net $driver A]
    } elseif {[string match INV* $master]} {
      set net [pin_net $driver A]
      incr inversions
    } else {
      return {}
    }
  }
  return {}
}

# Of a gate's pins, the one whose net carries the named flop's value, and the others
proc split_pins {inst pins flop_name} {
  set found {}
  set others {}
  foreach pin $pins {
    set source [source_flop [pin_net $inst $pin]]
    if {[llength $source] && [[lindex $source 0] getName] eq $flop_name} {
      lappend found $pin
    } else {
      lappend others $pin
    }
  }
  if {[llength $found] != 1} {
    eco_error "[$inst getName] has [llength $found] of $pins from $flop_name"
  }
  return [list [lindex $found 0] $others]
}

# Nets of a buffer tree, from its root through buffers
proc buffer_tree {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [master_of $inst]]} continue
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && [lsearch -exact $nets $next] < 0} {
        lappend nets $next
        lappend queue $next
      }
    }
  }
  return $nets
}

proc distance {inst point} {
  lassign [$inst getLocation] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# Of a list of nets, the one with its driver nearest a point
proc nearest_net {nets point} {
  set best ""
  set best_distance -1
  foreach net $nets {
    set driver [driver_inst $net]
    if {$driver eq "NULL"} continue
    set d [distance $driver $point]
    if {$best_distance < 0 || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Base state
global_route -start_incremental
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
}
set connections {}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# New cells
# Each gets a target point, the centre of the base cells that it connects to; the legaliser
# then takes the nearest free sites.
set new_cells {}
set targets {}
set clock_neighbour {}
set chain_next {}
proc add_cell {name cell pins point} {
  global new_cells flavour
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    eco_error "no master ${cell}_ASAP7_75t_$flavour"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    eco_error "instance $name exists already"
  }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  dict set ::targets $name $point
  lappend new_cells $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    eco_error "net $name exists already"
  }
  return $net
}

# Clock reset tree
# The synchronized clk reset is found as the net under the inverter that gives the event
# accumulators their reset term (below), traced up through buffers to its root.
set pending_sibling [find_inst {u_cdc.pending_x_format$_SDFF_PP0_}]
set pending_gate [driver_inst [pin_net $pending_sibling D]]
expect_master $pending_gate AO22*
lassign [split_pins $pending_gate {A1 A2 B1 B2} [$pending_sibling getName]] pending_pin hold_pins
if {[string index $pending_pin 0] eq "A"} {
  eco_error "[$pending_gate getName]: pending_x_format is on $pending_pin, expected on B1 or B2"
}
set hold_term [pin_net $pending_gate [lindex [lsearch -inline -all -glob $hold_pins B*] 0]]
set reset_term ""
foreach pin {A1 A2} {
  set source [source_flop [pin_net $pending_gate $pin]]
  if {[llength $source] && [string match {u_xload.ev_x_format*} [[lindex $source 0] getName]]} continue
  set reset_term [pin_net $pending_gate $pin]
}
if {$reset_term eq ""} {
  eco_error "no reset term on [$pending_gate getName]"
}
# Repair may have put buffers between the inverter and the gate
set reset_inverter [driver_inst $reset_term]
while {$reset_inverter ne "NULL" && [string match BUF* [master_of $reset_inverter]]} {
  set reset_inverter [driver_inst [pin_net $reset_inverter A]]
}
if {$reset_inverter eq "NULL"} {
  eco_error "no driver of the reset term on [$pending_gate getName]"
}
expect_master $reset_inverter INV*
set reset_root [pin_net $reset_inverter A]
while {[string match BUF* [master_of [driver_inst $reset_root]]]} {
  set reset_root [pin_net [driver_inst $reset_root] A]
}
set reset_nets [buffer_tree $reset_root]
puts "ECO nonfinite: clk reset [$reset_root getName], [llength $reset_nets] nets in its tree"

# Non-finite event in spmv_permute
# ev_nonfinite = !rst && output_valid && m_res_tdata[30:23] == 8'hFF, from the flops' QN nets
set exponent_flops {}
for {set bit 23} {$bit <= 30} {incr bit} {
  lappend exponent_flops [find_inst [format {u_permute.m_res_tdata\[%d\]$_DFFE_PP_} $bit]]
}
set valid_flop [find_inst {u_permute.output_valid$_SDFFE_PP0P_}]
set permute_point [centre [concat $exponent_flops [list $valid_flop]]]
set low_nets [list [pin_net $valid_flop QN]]
set high_nets [list [nearest_net $reset_nets $permute_point]]
foreach flop [lrange $exponent_flops 0 3] {
  lappend low_nets [pin_net $flop QN]
}
foreach flop [lrange $exponent_flops 4 7] {
  lappend high_nets [pin_net $flop QN]
}
set low_any [new_net u_permute.eco_nonfinite_low]
set high_any [new_net u_permute.eco_nonfinite_high]
set event_next [new_net u_permute.eco_nonfinite_next]
foreach {net inputs} [list $low_any $low_nets $high_any $high_nets] {
  set pins [dict create Y $net]
  foreach pin {A B C D E} input $inputs {
    dict set pins $pin $input
  }
  add_cell [string map {eco_nonfinite eco_nonfinite_or} [$net getName]] OR5x1 $pins $permute_point
}
add_cell u_permute.eco_nonfinite_nor NOR2x1 [dict create A $low_any B $high_any Y $event_next] $permute_point
set neighbour [lindex [lsort -command {apply {{a b} {
  expr {[distance $a $::permute_point] - [distance $b $::permute_point]}
}}} $exponent_flops] 0]
set event_qn [new_net u_permute.eco_nonfinite_qn]
set event_flop [add_cell {u_permute.ev_nonfinite$_SDFF_PP0_} SDFHx1 \
  [dict create D $event_next CLK [pin_net $neighbour CLK] SE [pin_net $neighbour SE] QN $event_qn] $permute_point]
dict set clock_neighbour [$event_flop getName] [$neighbour getName]

# Accumulator in spmv_cdc
# pending_nonfinite = !rst && (ev_nonfinite || pending_nonfinite && !answer), as for x_format
set cdc_point [centre [list $pending_sibling $pending_gate]]
set event [new_net ev_nonfinite]
add_cell u_cdc.eco_nonfinite_event INVx1 [dict create A $event_qn Y $event] $cdc_point
set pending_qn [new_net u_cdc.eco_pending_nonfinite_qn]
set pending [new_net u_cdc.eco_pending_nonfinite]
set pending_next [new_net u_cdc.eco_pending_nonfinite_next]
add_cell u_cdc.eco_pending_nonfinite_gate AO22x1 \
  [dict create A1 $reset_term A2 $event B1 $hold_term B2 $pending Y $pending_next] $cdc_point
set pending_flop [add_cell {u_cdc.pending_nonfinite$_SDFF_PP0_} SDFHx1 \
  [dict create D $pending_next CLK [pin_net $pending_sibling CLK] SE [pin_net $pending_sibling SE] QN $pending_qn] $cdc_point]
dict set clock_neighbour [$pending_flop getName] [$pending_sibling getName]
add_cell u_cdc.eco_pending_nonfinite_out INVx1 [dict create A $pending_qn Y $pending] $cdc_point

# Payload in spmv_cdc
# round_nonfinite = answer ? pending_nonfinite : round_nonfinite, as for x_format
set payload_sibling [find_inst {u_cdc.round_x_format$_DFFE_PP_}]
set payload_gate [driver_inst [pin_net $payload_sibling D]]
expect_master $payload_gate AO21*
lassign [split_pins $payload_gate {A1 A2} [$payload_sibling getName]] own_pin other_pins
set not_answer [pin_net $payload_gate [lindex $other_pins 0]]
set load_gate [driver_inst [pin_net $payload_gate B]]
expect_master $load_gate AND2*
lassign [split_pins $load_gate {A B} [$pending_sibling getName]] own_pin other_pins
set answer [pin_net $load_gate [lindex $other_pins 0]]
set payload_point [centre [list $payload_sibling $payload_gate]]
set load [new_net u_cdc.eco_round_nonfinite_load]
set payload_qn [new_net u_cdc.eco_round_nonfinite_qn]
set payload [new_net round_nonfinite]
set payload_next [new_net u_cdc.eco_round_nonfinite_next]
add_cell u_cdc.eco_round_nonfinite_and AND2x2 [dict create A $pending B $answer Y $load] $payload_point
add_cell u_cdc.eco_round_nonfinite_gate AO21x1 \
  [dict create A1 $payload A2 $not_answer B $load Y $payload_next] $payload_point
set payload_flop [add_cell {u_cdc.round_nonfinite$_DFFE_PP_} SDFHx1 \
  [dict create D $payload_next CLK [pin_net $payload_sibling CLK] SE [pin_net $payload_sibling SE] QN $payload_qn] $payload_point]
dict set clock_neighbour [$payload_flop getName] [$payload_sibling getName]
add_cell u_cdc.eco_round_nonfinite_out INVx1 [dict create A $payload_qn Y $payload] $payload_point

# STATUS bit 6 in spmv_apb
# status_errors[6] = !prst && (status_errors[6] && !(write_status && pwdata[6]) || round_done && round_nonfinite)
set status_sibling [find_inst {u_apb.status_errors\[5\]$_SDFF_PP0_}]
set status_gate [driver_inst [pin_net $status_sibling D]]
expect_master $status_gate AOI21*
set reset_pclk [pin_net $status_gate B]
set keep_gate ""
set round_gate ""
foreach pin {A1 A2} {
  set gate [driver_inst [pin_net $status_gate $pin]]
  switch -glob [master_of $gate] {
    AO21* {set keep_gate $gate}
    NAND2* {set round_gate $gate}
  }
}
if {$keep_gate eq "" || $round_gate eq ""} {
  eco_error "[$status_gate getName] is not fed by an AO21 and a NAND2"
}
if {[[driver_inst [pin_net $keep_gate B]] getName] ne [$status_sibling getName]} {
  eco_error "[$keep_gate getName]/B is not status_errors\[5\]"
}
set write_data [[ord::get_db_block] findBTerm {s_apb_pwdata[5]}]
set write_status ""
foreach pin {A1 A2} {
  set driver [driver_inst [pin_net $keep_gate $pin]]
  if {$driver ne "NULL" && [string match BUF* [master_of $driver]] &&
      [pin_net $driver A] eq [$write_data getNet]} continue
  set write_status [pin_net $keep_gate $pin]
}
lassign [split_pins $round_gate {A B} [$payload_sibling getName]] own_pin other_pins
set round_done [pin_net $round_gate [lindex $other_pins 0]]

# pwdata[6] as the register file reads it: the port's input buffer output
set data_port_net [[[ord::get_db_block] findBTerm {s_apb_pwdata[6]}] getNet]
set data_six ""
foreach iterm [$data_port_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [master_of [$iterm getInst]]]} {
    set data_six [pin_net [$iterm getInst] Y]
  }
}
if {$data_six eq ""} {
  eco_error "s_apb_pwdata\[6\] has no input buffer"
}

set status_point [centre [list $status_sibling $status_gate]]

# The write data reaches the new flop through one gate less than the base's input paths, which
# carry hold buffers, and read 4.3 ps of hold at FF on the 1.0 GHz grade; one buffer gives it the
# 5 ps that the flow's routing ECO asks for with room to spare.
set data_held [new_net u_apb.eco_status_nonfinite_data]
add_cell u_apb.eco_status_nonfinite_delay BUFx2 [dict create A $data_six Y $data_held] $status_point
set status_qn [new_net u_apb.eco_status_nonfinite_qn]
set status_keep [new_net u_apb.eco_status_nonfinite_keep]
set status_round [new_net u_apb.eco_status_nonfinite_round]
set status_next [new_net u_apb.eco_status_nonfinite_next]
add_cell u_apb.eco_status_nonfinite_hold AO21x1 \
  [dict create A1 $data_held A2 $write_status B $status_qn Y $status_keep] $status_point
add_cell u_apb.eco_status_nonfinite_nand NAND2x1 [dict create A $round_done B $payload Y $status_round] $status_point
add_cell u_apb.eco_status_nonfinite_gate AOI21x1 \
  [dict create A1 $status_keep A2 $status_round B $reset_pclk Y $status_next] $status_point
set status_flop [add_cell {u_apb.status_errors\[6\]$_SDFF_PP0_} SDFHx1 \
  [dict create D $status_next CLK [pin_net $status_sibling CLK] SE [pin_net $status_sibling SE] QN $status_qn] $status_point]
dict set clock_neighbour [$status_flop getName] [$status_sibling getName]

# Read data bit 6
# The STATUS select is the term that pairs with status_errors[5] in read data bit 5. Bit 6 of
# the base read mux keeps its gate, and an OR behind it adds status_errors[6] && select.
set read_five_buffer [driver_inst [[[ord::get_db_block] findBTerm {s_apb_prdata[5]}] getNet]]
expect_master $read_five_buffer BUF*
set read_five [driver_inst [pin_net $read_five_buffer A]]
expect_master $read_five AO21*
set read_five_status [driver_inst [pin_net $read_five B]]
expect_master $read_five_status OAI22*
set select_n ""
foreach pair {{B1 B2} {A1 A2}} {
  foreach pin $pair partner [lreverse $pair] {
    if {[pin_net $read_five_status $pin] eq [pin_net $status_sibling QN]} {
      set select_n [pin_net $read_five_status $partner]
    }
  }
}
if {$select_n eq ""} {
  eco_error "[$read_five_status getName] has no status_errors\[5\] input"
}
set read_six_buffer [driver_inst [[[ord::get_db_block] findBTerm {s_apb_prdata[6]}] getNet]]
expect_master $read_six_buffer BUF*
set read_six_net [pin_net $read_six_buffer A]
set read_six [driver_inst $read_six_net]
set read_base [new_net u_apb.eco_read_six_base]
set read_status [new_net u_apb.eco_read_six_status]
[$read_six findITerm Y] disconnect
[$read_six findITerm Y] connect $read_base
set read_point [centre [list $read_six $read_five_status]]
add_cell u_apb.eco_read_six_nor NOR2x1 [dict create A $status_qn B $select_n Y $read_status] $read_point
add_cell u_apb.eco_read_six_or OR2x2 [dict create A $read_base B $read_status Y $read_six_net] $read_point

# Scan
# Each new flop goes in front of the nearest scan flop of its clock: it takes that flop's SI
# net, and its QN drives that flop's SI.
proc stitch {flop} {
  set block [ord::get_db_block]
  set clock [clock_source [pin_net $flop CLK]]
  set best ""
  set best_distance -1
  lassign [$flop getLocation] x y
  foreach inst [$block getInsts] {
    if {$inst eq $flop || ![string match SDFH* [master_of $inst]]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} continue
    set d [distance $inst [list $x $y]]
    if {$best_distance >= 0 && $d >= $best_distance} continue
    if {[clock_source [pin_net $inst CLK]] ne $clock} continue
    set best $inst
    set best_distance $d
  }
  if {$best eq ""} {
    eco_error "no scan flop on $clock for [$flop getName]"
  }
  set joint [pin_net $best SI]
  [$best findITerm SI] disconnect
  [$flop findITerm SI] connect $joint
  [$best findITerm SI] connect [pin_net $flop QN]
  dict set ::chain_next [$flop getName] [$best getName]
  puts [format "ECO nonfinite: %s on %s stitched in front of %s, %.1f um away" \
    [$flop getName] $clock [$best getName] [expr {$best_distance / 1000.0}]]
}

# Legalisation
# The sites under filler and decap cells are free. Each new cell takes the free run nearest its
# target, the fillers that the run overlaps are removed, and the rest of the gap is filled again.
# No base cell moves.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
set occupants {}
proc is_fill {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match FILLER* $name] || [string match DECAP* $name]}]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  for {set y [expr {[$box yMin] / $row_height * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupants $y [list [$box xMin] [$box xMax] $inst]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  for {set y [expr {[$box yMin] / $row_height * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupants $y [list [$box xMin] [$box xMax] ""]
  }
}

set replaced 0
foreach cell $new_cells {
  lassign [dict get $targets [$cell getName]] target_x target_y
  set width [[$cell getMaster] getWidth]
  set best {}
  foreach row $rows {
    lassign $row y0 y1 x0 x1 orient site
    if {abs($y0 - $target_y) > 20 * $row_height} continue
    # Blocked spans of the row: every cell but fill, and the new cells placed so far
    set blocked {}
    if {[dict exists $occupants $y0]} {
      foreach entry [dict get $occupants $y0] {
        lassign $entry a b inst
        if {$inst ne "" && [is_fill $inst]} continue
        lappend blocked [list $a $b]
      }
    }
    lappend blocked [list $x1 $x1]
    set free_from $x0
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span a b
      if {$a - $free_from >= $width} {
        set x [expr {min(max($target_x, $free_from), $a - $width)}]
        set x [expr {$x0 + ($x - $x0 + $site - 1) / $site * $site}]
        if {$x + $width > $a} {
          set x [expr {$x - $site}]
        }
        if {$x >= $free_from} {
          set cost [expr {abs($x - $target_x) + abs($y0 - $target_y)}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $x $y0 $orient]
          }
        }
      }
      set free_from [expr {max($free_from, $b)}]
    }
  }
  if {![llength $best]} {
    eco_error "no free sites near [$cell getName]"
  }
  lassign $best cost x y orient

  # Fillers under the run
  set kept {}
  foreach entry [dict get $occupants $y] {
    lassign $entry a b inst
    if {$inst ne "" && [is_fill $inst] && $a < $x + $width && $x < $b} {
      odb::dbInst_destroy $inst
      incr replaced
    } else {
      lappend kept $entry
    }
  }
  lappend kept [list $x [expr {$x + $width}] $cell]
  dict set occupants $y $kept
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
foreach cell $new_cells {
  if {[string match SDFH* [master_of $cell]]} {
    stitch $cell
  }
}
# Cell list for the record: each flop with the neighbour whose clock net it joined and the flop
# that its QN now feeds in the chain
set stream [open $flow_dir/eco_cells.csv w]
puts $stream "cell,master,x,y,clock_neighbour,chain_next"
foreach cell $new_cells {
  set name [$cell getName]
  lassign [$cell getLocation] x y
  set clock_of [expr {[dict exists $clock_neighbour $name] ? [dict get $clock_neighbour $name] : "-"}]
  set next [expr {[dict exists $chain_next $name] ? [dict get $chain_next $name] : "-"}]
  puts $stream [join [list $name [master_of $cell] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $clock_of $next] ,]
  puts [format "ECO nonfinite: %-40s %-20s at %.3f %.3f" $name [master_of $cell] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $stream
set fill_cells {}
foreach tag $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement -prefix ECO_FILL_ $fill_cells
check_placement
global_connect
check_supplies
puts "ECO nonfinite: [llength $new_cells] cells added, $replaced filler cells under them removed"

# Nets to route again
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nonfinite: [dict size $changed] nets to route: [lsort [dict keys $changed]]"
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -end_incremental -congestion_report_file $flow_dir/reports/nonfinite.congestion.rpt

# Detailed route
set drc_report $flow_dir/reports/nonfinite.drc.rpt
detailed_route -droute_end_iter 64 -output_drc $drc_report -verbose 1
set markers [detailed_route_num_drvs]
puts "ECO nonfinite: $markers router markers"
if {$markers > 0} {
  write_db $out_db.failed
  eco_error "the route left $markers markers, see $drc_report"
}
save_stage nonfinite

# Chain description from the stitched database
source eco/nonfinite/chains.tcl
write_scan_chains $flow_dir/scan_chains.txt
