set design seosan_mtb
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set thread_count 8

# kit views
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set thresholds {L SL R}
set cell_lefs [lmap vt $thresholds { file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]

set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram7_256x32}
set macro_lefs [lmap name $macro_masters { file join $platform_dir lef $name.lef }]
set macro_libs [lmap name $macro_masters { file join $platform_dir lib NLDM $name.lib }]

# slow corner, LVT first since the first library sets the units; the SRAM-flavour cell libraries are not read
set slow_libs {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO_*_SS_nldm_211120.lib.gz INVBUF_*_SS_nldm_220122.lib.gz OA_*_SS_nldm_211120.lib.gz SEQ_*_SS_nldm_220123.lib SIMPLE_*_SS_nldm_211120.lib.gz} {
    lappend slow_libs [file join $platform_dir lib NLDM asap7sc7p5t_[string map [list * $vt] $group]]
  }
}

# cells kept out of synthesis and repair
# DFFHQx4 and the asynchronous-reset flop have no scan twin, the scan flops are swapped in after the floorplan,
# registers and clock gates stay LVT, and the half-drive cells crowd the pin tracks
set dont_use_cells {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHLx* DLLx*
  DFF*_ASAP7_75t_SL DFF*_ASAP7_75t_R ICG*_ASAP7_75t_SL ICG*_ASAP7_75t_R
  *x1p*_ASAP7* *xp*_ASAP7*
}

# floorplan
set site asap7sc7p5t
set aspect_ratio 1.3
set utilization 0.48
set core_margin 1.08
set edge_strip 8.0
set macro_halo 1.0
set pair_channel 3.0
set clock_entry 6.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set side_pin_layers {M4 M6}
set north_pin_layers {M5 M7}

# bit slices
set slice_bits 31
set slice_words 16
set band_rows 10

# placement
set place_density 0.62
