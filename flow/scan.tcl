# Scan insertion on the database: flop swap at floorplan, chain stitching after global placement

# Chains 0 to 6 take the clk flops; the last chain takes the pclk flops
set scan_chain_clocks {clk clk clk clk clk clk clk pclk}

proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour]} continue
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  return $swapped
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  upvar #0 clock_source_of cache
  if {[info exists cache($net)]} {
    return $cache($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach input {CLK A} {
        set input_iterm [$driver findITerm $input]
        if {$input_iterm ne "NULL" && [$input_iterm getNet] ne "NULL"} {
          set source [clock_source [$input_iterm getNet]]
          break
        }
      }
    }
  }
  set cache($net) $source
  return $source
}

# A port's own net, made if the port has none yet
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Drives an output port from a net, dropping the tie cell that held it low
# Removes what held a port's net in the RTL: a tie cell, possibly behind buffers, once nothing
# else reads it. A leftover buffer would otherwise stay on a net under the port's name.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return
    }
    set driver $iterm
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      return
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
  odb::dbNet_destroy $net
}

proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    remove_dead_driver $old_net
  }
  $bterm connect $net
}

# Stitches the scan flops of each clock in a serpentine order over the core, keeping each
# synchronizer's stages together and in order so that no chain ends on a first stage.
proc stitch_scan_chains {report} {
  global scan_chain_clocks
  set block [ord::get_db_block]
  set band [to_dbu 4.32]

  # Units: a synchronizer's stages, or one flop
  set units {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock ni $scan_chain_clocks} {
      flow_error "scan flop $name is clocked from '$clock', which has no chain"
    }
    set key $name
    set stage 0
    if {[regexp {^(.*)u_stage([0-9]+)$} $name -> prefix stage]} {
      set key $prefix
    }
    dict set units $clock $key $stage $inst
  }

  set chains {}
  foreach clock [lsort -unique $scan_chain_clocks] {
    set count [llength [lsearch -all $scan_chain_clocks $clock]]
    set ordered {}
    dict for {key stages} [dict get $units $clock] {
      set flops {}
      foreach stage [lsort -integer [dict keys $stages]] {
        lappend flops [dict get $stages $stage]
      }
      lassign [[lindex $flops 0] getLocation] x y
      set row [expr {$y / $band}]
      set position [expr {$row % 2 ? -$x : $x}]
      lappend ordered [list $row $position $flops]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    # Even lengths: cut after the unit that reaches the next share
    set total 0
    foreach unit $ordered {
      incr total [llength [lindex $unit 2]]
    }
    set chain {}
    set done 0
    set part 0
    foreach unit $ordered {
      lappend chain {*}[lindex $unit 2]
      incr done [llength [lindex $unit 2]]
      if {$part < $count - 1 && $done >= ($part + 1) * $total / double($count)} {
        dict lappend chains $clock $chain
        set chain {}
        incr part
      }
    }
    dict lappend chains $clock $chain
  }

  # Connect SI from the previous QN, and the ends to the scan ports
  set stream [open $report w]
  set index 0
  dict for {clock lists} $chains {
    foreach chain $lists {
      while {[lindex $scan_chain_clocks $index] ne $clock} {
        incr index
      }
      set previous [port_net "scan_in\[$index\]"]
      foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
        }
        set previous [$output getNet]
      }
      drive_port "scan_out\[$index\]" $previous
      set length [llength $chain]
      puts $stream "chain $index clock $clock length $length parity [expr {$length % 2}]"
      foreach flop $chain {
        puts $stream "  [$flop getName]"
      }
      puts "Scan chain $index: $clock, $length flops"
      incr index
    }
  }
  close $stream
}

# The net that a chain's first SI hangs on: the scan_in port's net, or its port buffer's output
proc chain_head_net {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  flow_error "no SI pin hangs on scan_in\[$index\] or its port buffer"
}

# Re-stitches the chains after the clock tree, so that neighbours in a chain share a leaf of the
# tree. Leaves are taken in a serpentine over the core by their centre, and the flops of a leaf
# from the one nearest the last flop of the leaf before. Synchronizer stages stay together and in
# order, and each chain keeps its clock, its ports and its length.
proc restitch_scan_chains {report} {
  global scan_chain_clocks
  set block [ord::get_db_block]
  set band [to_dbu 8.64]

  # Units by clock and leaf
  set units {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    set key $name
    set stage 0
    if {[regexp {^(.*)u_stage([0-9]+)$} $name -> prefix stage]} {
      set key $prefix
    }
    dict set units $clock $key $stage $inst
  }
  set leaves {}
  dict for {clock keys} $units {
    dict for {key stages} $keys {
      set flops {}
      foreach stage [lsort -integer [dict keys $stages]] {
        lappend flops [dict get $stages $stage]
      }
      set leaf [[[lindex $flops 0] findITerm CLK] getNet]
      dict lappend leaves [list $clock [$leaf getName]] $flops
    }
  }

  set chains {}
  foreach clock [lsort -unique $scan_chain_clocks] {
    # Leaves in a serpentine by their centre
    set ordered {}
    dict for {leaf_key unit_list} $leaves {
      if {[lindex $leaf_key 0] ne $clock} continue
      set sum_x 0
      set sum_y 0
      foreach flops $unit_list {
        lassign [[lindex $flops 0] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $unit_list]}]
      set y [expr {$sum_y / [llength $unit_list]}]
      set row [expr {$y / $band}]
      lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $unit_list]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    # Units of a leaf, nearest first
    set sequence {}
    set last_x 0
    set last_y 0
    foreach leaf $ordered {
      set remaining [lindex $leaf 2]
      while {[llength $remaining]} {
        set best 0
        set best_distance -1
        set index 0
        foreach flops $remaining {
          lassign [[lindex $flops 0] getLocation] x y
          set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        set flops [lindex $remaining $best]
        set remaining [lreplace $remaining $best $best]
        lappend sequence $flops
        lassign [[lindex $flops end] getLocation] last_x last_y
      }
    }

    # Even lengths: cut after the unit that reaches the next share
    set count [llength [lsearch -all $scan_chain_clocks $clock]]
    set total 0
    foreach flops $sequence {
      incr total [llength $flops]
    }
    set chain {}
    set done 0
    set part 0
    foreach flops $sequence {
      lappend chain {*}$flops
      incr done [llength $flops]
      if {$part < $count - 1 && $done >= ($part + 1) * $total / double($count)} {
        dict lappend chains $clock $chain
        set chain {}
        incr part
      }
    }
    dict lappend chains $clock $chain
  }

  # Chain ends before any SI moves
  set heads {}
  set tails {}
  for {set index 0} {$index < [llength $scan_chain_clocks]} {incr index} {
    lappend heads [chain_head_net $index]
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set tail ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set tail [[$iterm getInst] findITerm A]
      }
    }
    if {$tail eq ""} {
      flow_error "scan_out\[$index\] has no port buffer"
    }
    lappend tails $tail
  }

  # Connect SI from the previous QN, and the chain's last QN to its port buffer
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm SI] disconnect
    }
  }
  set stream [open $report w]
  set index 0
  dict for {clock lists} $chains {
    foreach chain $lists {
      while {[lindex $scan_chain_clocks $index] ne $clock} {
        incr index
      }
      set previous [lindex $heads $index]
      foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
        }
        set previous [$output getNet]
      }
      set tail [lindex $tails $index]
      set old_net [$tail getNet]
      $tail disconnect
      $tail connect $previous
      if {[llength [$old_net getITerms]] + [llength [$old_net getBTerms]] <= 1} {
        foreach iterm [$old_net getITerms] {
          $iterm disconnect
        }
        odb::dbNet_destroy $old_net
      }
      set length [llength $chain]
      puts $stream "chain $index clock $clock length $length parity [expr {$length % 2}]"
      foreach flop $chain {
        puts $stream "  [$flop getName]"
      }
      puts "Scan chain $index: $clock, $length flops, re-stitched by leaf"
      incr index
    }
  }
  close $stream
}
