# Netlist read back by OpenROAD against the cell and SRAM views (VIEWS_DIR, WORK_DIR, NETLIST)

source [file join [file dirname [info script]] views_common.tcl]
source flow/platform.tcl

set netlist $::env(NETLIST)
set name [file rootname [file tail $netlist]]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $ram_lef
foreach lib [cell_libs SS] {
  read_liberty $lib
}
read_liberty $ram_lib

if {[catch {read_verilog $netlist} message]} {
  fail "$name: not read ($message)"
  finish
}
if {[catch {link_design mealhada_spmv} message]} {
  fail "$name: not linked ($message)"
  finish
}

set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master]} {
    dict incr counts scan
  } elseif {[regexp {^DFFHQN} $master]} {
    dict incr counts plain
  } elseif {[regexp {^fakeram} $master]} {
    dict incr counts sram
  }
  dict incr counts all
}
foreach key {scan plain sram all} {
  if {![dict exists $counts $key]} {
    dict set counts $key 0
  }
}
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set stream [open $::env(WORK_DIR)/$name.ports w]
puts $stream [join $ports \n]
close $stream
check [expr {[dict get $counts all] > 0}] "$name: linked, [dict get $counts all] instances, [llength $ports] ports"
puts "FIGURE $name.scan_flops [dict get $counts scan]"
puts "FIGURE $name.plain_flops [dict get $counts plain]"
puts "FIGURE $name.srams [dict get $counts sram]"
finish
