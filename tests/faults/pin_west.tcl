# Deliberate test bug for the faults check: m_res_tvalid moves to the west edge, written into FLOW_DIR/final.odb in place
# Run it only in the copy that the faults check makes (openroad -exit, FLOW_DIR relative to the project).

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm m_res_tvalid]
if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
  puts "pin_west: m_res_tvalid has no single pin in $flow_dir/final.odb"
  exit 1
}

# Same layer, size and height, against the west edge
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$die xMin]
set x1 [expr {$x0 + [$box getDX]}]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
$bpin setPlacementStatus PLACED
puts "pin_west: m_res_tvalid on [$layer getName] at x $x0 to $x1, y $y0 to $y1"
write_db $flow_dir/final.odb
