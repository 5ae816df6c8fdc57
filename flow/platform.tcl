# ASAP7 kit views, shared by the Yosys and OpenROAD scripts

set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}

# Liberty is read from unzipped run-time copies in the build folder
set lib_dir $::env(FLOW_DIR)/lib

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set ram_lef $platform_dir/lef/fakeram7_256x32.lef
set ram_lib $platform_dir/lib/NLDM/fakeram7_256x32.lib

set vt_tags {L R SL}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Liberty of one corner (SS, TT or FF) for the listed threshold flavours
proc cell_libs {corner {flavours {LVT RVT SLVT}}} {
  set files {}
  foreach vt $flavours {
    foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      lappend files $::lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${stamp}.lib
    }
  }
  return $files
}

# Cells kept out of mapping and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG* DFFASRHQNx1_* DHL* DLL*}

# Threshold flavour of every generated cell (flops, ties, buffers)
set primary_tag L

# Macro origins: x on the sites (0.054) and M5 tracks (0.048), y on the M4 tracks that the SRAM pins use
set macro_grid_x 0.432
set macro_grid_y 0.048
