# Scan chain description written from a stitched database, in the format of the tree stage's

# The scan pins and the port that a net reaches through buffers and inverters, with the inversions
proc chain_reach {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next $inversions]
        }
      } elseif {[string match INV* $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inversions + 1}]]
        }
      }
    }
  }
  return $found
}

# Each chain is followed from its scan_in port to its scan_out port. A flop's QN may also feed
# logic through buffers, so a step must reach exactly one SI pin or the chain's own port.
proc write_scan_chains {path} {
  set block [ord::get_db_block]
  set stream [open $path.new w]
  for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set inversions 0
    while 1 {
      set reach [chain_reach $net]
      if {[llength $reach] != 1} {
        close $stream
        flow_error "scan chain $index: [llength $reach] scan pins or ports after [llength $flops] flops"
      }
      lassign [lindex $reach 0] kind target steps
      incr inversions $steps
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$index\]"} {
          close $stream
          flow_error "scan chain $index ends at $target"
        }
        break
      }
      if {[llength $flops] > 20000} {
        close $stream
        flow_error "scan chain $index does not end"
      }
      lappend flops $target
      incr inversions
      set net [[$target findITerm QN] getNet]
    }
    set clock [clock_source [[[lindex $flops 0] findITerm CLK] getNet]]
    puts $stream "chain $index clock $clock length [llength $flops] parity [expr {$inversions % 2}]"
    foreach flop $flops {
      puts $stream "  [$flop getName]"
    }
    puts "Scan chain $index: $clock, [llength $flops] flops, parity [expr {$inversions % 2}]"
  }
  close $stream
  file rename -force $path.new $path
}
