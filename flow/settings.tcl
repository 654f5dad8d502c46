set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set threads 4
set partitions {btb_bank btb_hist}

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_masters {fakeram_256x64 fakeregfile_64x64}
set corners {slow fast}

proc cell_libs {corner vt} {
  set process [dict get {slow SS typical TT fast FF} $corner]
  return [lsort [glob $::lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${process}_nldm_*]]
}

proc sram_libs {} {
  return [lmap name $::sram_masters { string cat $::lib_dir/$name.lib }]
}

# synthesis
set clock_period 1111
set base_vt LVT
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set synth_buffer {BUFx2_ASAP7_75t_L A Y}

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN*}

# floorplan
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
# 2.16 um is 8 rows, 40 sites and 45 M4 and M5 tracks, so partitions land on the top's grids
set outline_grid 2.16
set core_margin 0.27
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# placement
set place_dont_use [concat $dont_use {*_ASAP7_75t_SL}]
set place_density 0.70
set min_layer M2
