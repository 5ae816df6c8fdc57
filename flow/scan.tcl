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
