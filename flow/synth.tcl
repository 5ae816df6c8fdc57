# Synthesis of mealhada_spmv to ASAP7 gates (yosys -c)

set flow_dir $::env(FLOW_DIR)
source [file join [file dirname [info script]] platform.tcl]
set top mealhada_spmv

# Kit cells and the SRAM as black boxes
set slow_libs [cell_libs SS]
foreach lib $slow_libs {
  yosys read_liberty -lib -ignore_miss_func $lib
}
yosys read_liberty -lib $ram_lib

# read_slang flattens the design unless it is told to keep the hierarchy, and
# then elaborates every instance as a module of its own.
set slang_args [list --top $top --keep-hierarchy]
foreach dir $::env(RTL_INCLUDES) {
  lappend slang_args -I $dir
}
foreach define $::env(RTL_DEFINES) {
  lappend slang_args -D $define
}
yosys read_slang {*}$slang_args {*}$::env(RTL_FILES)
yosys hierarchy -check -top $top

# Assertions are for simulation only
yosys chformal -remove

# Generic synthesis, one module at a time
# The kit's adder map is left out: the generic carry-lookahead and ABC's own
# mapping gave faster multipliers and adders than FAx1/HAxp5 chains.
# The hierarchy is kept through mapping and flattened at the end, so that every
# cell name starts with its instance path, which the placement regions match.
yosys synth -top $top -noabc
yosys opt_clean -purge

# Flops are named after their output wires, so that equivalence matches them by name
yosys splitnets
yosys rename -wire {t:$_*DFF*}

# Flops go to DFFHQNx1, which has a scan twin (SDFHx1); DFFHQx4 has none
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
yosys dfflegalize -cell {$_DFF_P_} 01
yosys dfflibmap -liberty $seq_lib {*}$dont_use_args
yosys opt -purge

# Logic in LVT and RVT; SLVT is left to timing repair, which keeps it under the cap.
# ABC's default script runs dc2, which turns the prefix adders back into ripple carry (a 28-bit
# add took 1,014 ps with it and 524 ps without), so we map with our own script. The target leaves
# room for clock-to-output, setup and wire, which ABC's delay model doesn't see.
set abc_script "+strash;&get -n;&fraig -x;&put;scorr;&get -n;&dch -f;&nf -D 750;&put"
set abc_args [list -script $abc_script]
foreach lib [cell_libs SS {LVT RVT}] {
  lappend abc_args -liberty $lib
}
yosys abc {*}$abc_args {*}$dont_use_args -dont_use *SDF* -dont_use TIE*
yosys opt_clean -purge

# Public cell names before flattening, which prefixes them with the instance path
yosys rename -enumerate -pattern logic_% t:*
yosys flatten
yosys opt_clean -purge

# Constants and feed-throughs
yosys hilomap -hicell TIEHIx1_ASAP7_75t_$primary_tag H -locell TIELOx1_ASAP7_75t_$primary_tag L
yosys setundef -zero
yosys insbuf -buf BUFx2_ASAP7_75t_$primary_tag A Y
yosys opt_clean -purge
yosys check -assert -noinit

set stat_args {}
foreach lib [concat $slow_libs [list $ram_lib]] {
  lappend stat_args -liberty $lib
}
yosys tee -q -o $flow_dir/synth_stat.txt stat {*}$stat_args
yosys write_verilog -noattr -noexpr -nohex -nodec $flow_dir/synth.v
