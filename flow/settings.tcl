set design seosan_mtb

# level: release 1.x with two power units, or the derivative with three and its low-power release, chosen by make
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $design}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set thread_count 8

# kit views
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set thresholds {L SL R}
set cell_lefs [lmap vt $thresholds { file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]

set cell_gds [lmap vt $thresholds { file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds }]
set layer_map $platform_dir/KLayout/asap7.lyt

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
set fast_libs [string map {_SS_ _FF_} $slow_libs]

# timing from the clock tree on: each mode at the slow and the fast corner
set modes {func shift}
set corner_libs [dict create slow $slow_libs fast $fast_libs]

# cells kept out of synthesis and repair
# DFFHQx4 and the asynchronous-reset flop have no scan twin, the scan flops are swapped in after the floorplan,
# registers and clock gates stay LVT, and the half-drive cells crowd the pin tracks
set dont_use_cells {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHLx* DLLx*
  DFF*_ASAP7_75t_SL DFF*_ASAP7_75t_R ICG*_ASAP7_75t_SL ICG*_ASAP7_75t_R
  *x1p*_ASAP7* *xp*_ASAP7*
}

# floorplan
# Each level's outline was fixed at its RTL freeze, where the synthesized cells filled 48% of the core that
# the macros leave free at 1.3:1 (release 1.x: 3,387 sites by 521 rows, release 2.0: 3,504 by 539, release 2.1:
# 3,452 by 531). Later
# netlists keep it, and the utilization check reports their own starting figure against the target. A level
# without a fixed outline gets one derived from its netlist at the floorplan.
set levels {
  seosan_mtb             {power_units 2 core {182.898 140.67}}
  seosan_mtb_three_units {power_units 3 core {189.216 145.53}}
  seosan_mtb_low_power   {power_units 3 core {186.408 143.37} fine_gates 1 leakage_recovery 1 setup_margin 20}
  seosan_mtb_fast        {power_units 3 core {186.030 143.100} fine_gates 1 leakage_recovery 1 setup_margin 20 place_routing_target 0.85
                          func_sdc constraints/func_fast.sdc}
  seosan_mtb_spares      {power_units 3 core {186.030 143.100} fine_gates 1 leakage_recovery 1 setup_margin 20 place_routing_target 0.80
                          func_sdc constraints/func_fast.sdc spares 1}
}
if {![dict exists $levels $level]} { error "unknown level $level" }
set power_units [dict get $levels $level power_units]
lassign [expr {[dict exists $levels $level core] ? [dict get $levels $level core] : {}}] core_width core_height

# Release 2.3 is release 2.2's tree and netlist with spare-cell clusters in its base layers (flow/spares.tcl),
# on release 2.2's outline and settings.
set spares [expr {[dict exists $levels $level spares] && [dict get $levels $level spares]}]
# one cluster every spare_pitch um over the standard-cell area and at half that pitch over the boxes that hold
# the middle of each dense unit's cells (between the quantile and its complement in x and y, widened by a quarter
# pitch); a grid point moves to the nearest row within spare_snap um or is dropped; the register file's
# clusters clock their flops from the ungated clk_lite, the others from the ungated clk
set spare_pitch 15.0
set spare_dense_units {u_tree_walker u_node_out u_axil_regs}
set spare_dense_quantile 0.25
set spare_lite_units {u_axil_regs}
set spare_lite_clock_pin u_clock_reset.u_lite_clock_mux.u_and_or/Y
# ECO 2 may add up to 8 registers in either clock domain, and the register file's box alone holds three
# clusters, so the nearest clusters join clk_lite until five (ten flops) are on it
set spare_lite_clusters 5
# The coverage check wants every site within 20 um of each spare type. Insertion keeps every site within
# 15.5 um of a cluster's centre, which leaves room for a cluster's width and for legalization.
set spare_reach 20.0
set spare_place_reach 15.5
set spare_snap 2.0
set spare_sample 1.0
set spare_bin 5.0
# the mix of a cluster: type, cell and count; LVT and the smallest full drive that the flow allows
set spare_mix {
  tie TIELOx1 1 inv INVx1 2 buf BUFx2 2 nand2 NAND2x1 2 nor2 NOR2x1 2 and2 AND2x2 1 or2 OR2x2 1
  aoi22 AOI22x1 1 oai22 OAI22x1 1 xor2 XOR2x1 1 xnor2 XNOR2x1 1 maj MAJx2 1 flop SDFHx1 2
}

# constraints of each mode; release 2.2 times its functional mode at 833 ps
set mode_constraints [dict create func constraints/func.sdc shift constraints/shift.sdc]
if {[dict exists $levels $level func_sdc]} { dict set mode_constraints func [dict get $levels $level func_sdc] }

# Release 2.1 gates single words of its registers. Its scan chains then keep most hops under one gate, and
# each gate stands at the centre of its flops before the clock tree is built. A scan hop onto another gate's
# flops counts as 10 um of extra wire.
set fine_gates [expr {[dict exists $levels $level fine_gates] && [dict get $levels $level fine_gates]}]
set scan_gate_cost 10.0

set site asap7sc7p5t
set aspect_ratio 1.3
set utilization 0.48
set core_margin 1.08
set edge_strip 8.0
set macro_halo 1.0
set pair_channel 3.0
set bank_channel 1.08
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
set pin_edge_strip 3.0
set pin_edge_density 40
set outer_strip_density 30
# Release 2.2's repairs at 833 ps leave its datapath a little fuller, and its first global route ended with one
# gcell edge over (run r29), so its placement spreads cells from a lower congestion estimate. Release 2.3's
# clusters come after global placement and crowd the datapath beside them, where global routing ended one to
# five edges over (run r34), so its placement spreads further.
set place_routing_target [expr {[dict exists $levels $level place_routing_target] ? [dict get $levels $level place_routing_target] : 0.9}]
set port_buffer BUFx2_ASAP7_75t_L
# A full adder brings many pin shapes on M2 into one cell, and the last gcell edges over capacity in the
# datapath lay among the multiplier trees' full adders. They keep a site free on each side.
set padded_cells [lmap vt $thresholds { string cat FAx1_ASAP7_75t_ $vt }]
set cell_padding 1

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 50
set hold_margin 5

# Release 2.1's setup repairs aim 20 ps above the requirement (ps). Its gated branches leave more skew between
# units, sign-off read its routed layouts 7 to 9 ps better than the flow, and the leakage stage needs room, so
# a repair to zero slack left +13.3 ps at sign-off against release 2.0's +22.1 ps (r24).
set setup_margin [expr {[dict exists $levels $level setup_margin] ? [dict get $levels $level setup_margin] : 0}]
set setup_repair_options [expr {$setup_margin > 0 ? [list -setup_margin $setup_margin] : {}}]

# routing
# The datapath and the streams run west to east, and global routing overflowed on the horizontal layers while
# the vertical ones stayed under half full. M4 and M6 give up less capacity, M5 and M7 somewhat less, and M2 and
# M3, which lead into the cells' pins, keep the usual quarter in hand.
set route_adjustments {M2 0.25 M3 0.25 M4 0.10 M5 0.15 M6 0.10 M7 0.15}
set route_bottom_layer M2
set route_top_layer M7
set route_congestion_rounds 50
# fillers of each threshold, since the rows keep the implant of the cells beside each gap
set fill_cells [concat {*}[lmap vt $thresholds { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# leakage recovery on the routed design, in release 2.1
# A step to the next slower flavour slows a cell by about a quarter at SS and slows its output slew too, so a
# cell takes the step only where its slack covers 0.35 of its delay above the margin (ps), and no swapped cell
# ends under it. Sign-off read a swapped port path 2.1 ps slower than the flow did (r23), so the margin keeps
# release 2.0's +22.1 ps with room. The worst slack stays at least the smaller of its figure before the stage
# and the margin.
set leakage_recovery [expr {[dict exists $levels $level leakage_recovery] && [dict get $levels $level leakage_recovery]}]
set routed_stage [expr {$leakage_recovery ? "12_leakage_recovery" : "11_eco"}]
set leakage_steps {{_ASAP7_75t_SL _ASAP7_75t_L} {_ASAP7_75t_L _ASAP7_75t_R}}
set leakage_setup_margin 26
set leakage_delay_growth 0.35
set leakage_batch 250
set leakage_passes 2
