# Deliberate test bug for the faults check: chain 2 skips one flop, written into FLOW_DIR/final.odb in place
# Run it only in the copy that the faults check makes (openroad -exit, FLOW_DIR relative to the project).

set flow_dir $::env(FLOW_DIR)
set chain 2
set position 700

# Flops of chain 2 in order from scan_in
set flops {}
set current -1
set stream [open $flow_dir/scan_chains.txt]
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> current]} continue
  if {$current == $chain} {
    lappend flops [string trim $line]
  }
}
close $stream
if {[llength $flops] <= $position} {
  puts "scan_bypass: chain $chain has [llength $flops] flops in $flow_dir/scan_chains.txt"
  exit 1
}

read_db $flow_dir/final.odb
set block [ord::get_db_block]
set skipped [$block findInst [lindex $flops [expr {$position - 1}]]]
set flop [$block findInst [lindex $flops $position]]
if {$skipped eq "NULL" || $flop eq "NULL"} {
  puts "scan_bypass: flops $position and [expr {$position - 1}] of chain $chain are not in the database"
  exit 1
}

# The SI pin takes the net that feeds the flop before it
set net [[$skipped findITerm SI] getNet]
set pin [$flop findITerm SI]
$pin disconnect
$pin connect $net
puts "scan_bypass: [$flop getName] SI now on [$net getName], skipping [$skipped getName]"
write_db $flow_dir/final.odb
