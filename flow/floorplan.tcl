source flow/common.tcl

set_thread_count $thread_count
read_views
read_verilog $build_dir/synth/$design.v
link_design $design
read_constraints [dict get $mode_constraints func]
set block [ord::get_db_block]

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} { set site_master [$lib findSite $site] }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]

# A level without a fixed outline takes the synthesized cells at the starting utilization of the core that the
# macros leave free, at the aspect ratio, in whole rows and sites rounded up.
if {$core_width eq ""} {
  set free_area [expr {$cell_area / $utilization}]
  set row_count [expr {int(ceil(sqrt(($free_area + $macro_area) / $aspect_ratio) / $row_height - 1e-6))}]
  set core_height [expr {$row_count * $row_height}]
  set site_count [expr {int(ceil($aspect_ratio * $core_height / $site_width - 1e-6))}]
  set core_width [expr {$site_count * $site_width}]
  puts [format "outline derived: cells %.1f um2 at %.0f%% need %.1f um2 free, core %d rows of %d sites" \
    $cell_area [expr {100 * $utilization}] $free_area $row_count $site_count]
}
set row_count [expr {round($core_height / $row_height)}]
set site_count [expr {round($core_width / $site_width)}]
if {abs($row_count * $row_height - $core_height) > 1e-3 || abs($site_count * $site_width - $core_width) > 1e-3} {
  error "core $core_width x $core_height um is off the site grid"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
align_routing_tracks

lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, cells %.1f um2, macros %.1f um2, starting utilization %.2f%%" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
  $cell_area $macro_area [expr {100 * $cell_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area)}]]

# macros
# fakeram pins all sit on the macro's west edge on M4; a y origin on the 48 nm M4 grid puts them on tracks
proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set low0 [macro_instance *u_level_buffer_low0*]
set high0 [macro_instance *u_level_buffer_high0*]
set low1 [macro_instance *u_level_buffer_low1*]
set high1 [macro_instance *u_level_buffer_high1*]
set bank0 [macro_instance *u_state_bank0*]
set bank1 [macro_instance *u_state_bank1*]
set constants [macro_instance *u_const_memory*]

set buffer_width [microns [[$low0 getMaster] getWidth]]
set buffer_height [microns [[$low0 getMaster] getHeight]]
set bank_width [microns [[$bank0 getMaster] getWidth]]
set bank_height [microns [[$bank0 getMaster] getHeight]]
set constants_width [microns [[$constants getMaster] getWidth]]
set constants_height [microns [[$constants getMaster] getHeight]]
set pin_grid 0.048

# level-buffer pairs flush with the north core edge, the outer macro's pins reached through the channel
set pair_y [snap [expr {$core_y1 - $buffer_height}] $pin_grid]
set outer0_x [expr {$core_x0 + [snap $edge_strip $site_width]}]
set inner0_x [expr {$outer0_x + [snap [expr {$buffer_width + $pair_channel}] $site_width]}]
set inner1_x [expr {$core_x0 + [snap [expr {$core_x1 - $edge_strip - 2 * $buffer_width - $pair_channel - $core_x0}] $site_width]}]
set outer1_x [expr {$inner1_x + [snap [expr {$buffer_width + $pair_channel}] $site_width]}]

# pins face the core: mirrored in the west column, as drawn in the east
place_at $low0 $outer0_x $pair_y MY
place_at $high0 $inner0_x $pair_y MY
place_at $high1 $inner1_x $pair_y R0
place_at $low1 $outer1_x $pair_y R0

# State banks under their pair, or under their word half when the outline is too low. Their lowest data pins
# sit at their bottom corner, and on the core edge their wires had only the die margin below them, where global
# routing overflowed. The banks stand a channel above the south edge, which the macro halo keeps free of rows.
set bank_y [snap [expr {$core_y0 + $bank_channel + $pin_grid - 1e-6}] $pin_grid]
if {$core_y1 - $core_y0 >= $buffer_height + $bank_height} {
  place_at $bank0 [expr {$core_x0 + [snap [expr {$inner0_x + $buffer_width - $bank_width - $core_x0}] $site_width]}] $bank_y MY
  place_at $bank1 $inner1_x $bank_y R0
  set bank_place column
} else {
  set middle_x0 [expr {$inner0_x + $buffer_width + $macro_halo}]
  set middle_x1 [expr {$inner1_x - $macro_halo}]
  set quarter [expr {($middle_x1 - $middle_x0) / 4}]
  place_at $bank0 [expr {$core_x0 + [snap [expr {$middle_x0 + $quarter - $bank_width / 2 - $core_x0}] $site_width]}] $bank_y MY
  place_at $bank1 [expr {$core_x0 + [snap [expr {$middle_x1 - $quarter - $bank_width / 2 - $core_x0}] $site_width]}] $bank_y R0
  set bank_place middle
}
puts "state banks: $bank_place"

# constants memory at the north edge beside the clock entry, pins toward the centre
set centre_x [expr {($die_x0 + $die_x1) / 2}]
set constants_x [expr {$core_x0 + [snap [expr {$centre_x + $clock_entry - $core_x0}] $site_width]}]
place_at $constants $constants_x [snap [expr {$core_y1 - $constants_height}] $pin_grid] R0

# pins
# the port's bits in index order, or the port itself
proc port_bits {port} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $port || ([regexp {^(.*)\[\d+\]$} $name -> base] && $base eq $port)} { lappend bits $name }
  }
  lsort -dictionary $bits
}

proc place_pin_at {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# stream data in bit-major order: bit b of every word lies beside band b, word 0 lowest
proc place_stream_pins {bus words side_x layers} {
  global slice_bits
  set bits_per_word [expr {[llength [port_bits $bus]] / $words}]
  for {set bit 0} {$bit < $bits_per_word} {incr bit} {
    if {$bit < $slice_bits} {
      lassign [band_box $bit] x0 y0 x1 y1
    } else {
      lassign [band_box [expr {$slice_bits - 1}]] x0 band_y0 x1 band_y1
      set y0 [expr {$band_y1 + ($bit - $slice_bits) * ($band_y1 - $band_y0)}]
      set y1 [expr {$y0 + $band_y1 - $band_y0}]
    }
    for {set word 0} {$word < $words} {incr word} {
      set y [expr {$y0 + ($word + 0.5) * ($y1 - $y0) / $words}]
      place_pin_at "$bus\[[expr {$word * $bits_per_word + $bit}]\]" [lindex $layers [expr {$word % 2}]] $side_x $y
    }
  }
}

# a row of pins along the north edge from x0 to x1, alternating layers
proc place_north_pins {names x0 x1 layers} {
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  set step [expr {($x1 - $x0) / [llength $names]}]
  set index 0
  foreach name $names {
    place_pin_at $name [lindex $layers [expr {$index % 2}]] [expr {$x0 + ($index + 0.5) * $step}] $die_y1
    incr index
  }
}

lassign [slice_region] slice_x0 slice_y0 slice_x1 slice_y1

# leaf stream on the west edge
place_stream_pins s_leaf_tdata 8 $die_x0 $side_pin_layers
set index 0
foreach name {s_leaf_tvalid s_leaf_tlast s_leaf_tready} {
  place_pin_at $name [lindex $side_pin_layers [expr {$index % 2}]] $die_x0 [expr {$slice_y1 + 6.0 + $index}]
  incr index
}

# node stream on the east edge
place_stream_pins m_node_tdata 8 $die_x1 $side_pin_layers
set index 0
foreach name [concat [port_bits m_node_tuser] {m_node_tvalid m_node_tlast m_node_tready}] {
  place_pin_at $name [lindex $side_pin_layers [expr {$index % 2}]] $die_x1 [expr {$slice_y1 + 6.0 + 0.5 * $index}]
  incr index
}

# clock at the centre of the north edge
place_pin_at clk [lindex $north_pin_layers 1] $centre_x $die_y1

# AXI4-Lite, resets and clock phase west of the clock, scan east of the constants memory
set lite_ports {}
foreach bus {s_axil_aresetn s_axil_awaddr s_axil_awprot s_axil_awvalid s_axil_awready s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_wready
             s_axil_bresp s_axil_bvalid s_axil_bready s_axil_araddr s_axil_arprot s_axil_arvalid s_axil_arready s_axil_rdata s_axil_rresp
             s_axil_rvalid s_axil_rready} {
  lappend lite_ports {*}[port_bits $bus]
}
place_north_pins [concat {rst_n clk_lite_phase} $lite_ports] $slice_x0 [expr {$centre_x - 1.0}] $north_pin_layers
set scan_x0 [expr {$constants_x + $constants_width + $macro_halo + 1.0}]
place_north_pins [concat {scan_en test_mode} [port_bits scan_in] [port_bits scan_out]] $scan_x0 $slice_x1 $north_pin_layers

# The channel between a state bank and the level buffers above it carries the node and leaf stream wires to the
# ports beside it and the fan-out of both macros' pins, and global routing overflowed there where cells took
# its lower tracks for their own pins. A soft blockage keeps placement out of it and lets the taps stay.
if {$bank_place eq "column"} {
  foreach {bank lower upper} [list $bank0 $low0 $high0 $bank1 $high1 $low1] {
    set x0 [expr {min([lindex [instance_box $bank] 0], [lindex [instance_box $lower] 0])}]
    set x1 [expr {max([lindex [instance_box $bank] 2], [lindex [instance_box $upper] 2])}]
    create_blockage -region [list $x0 [lindex [instance_box $bank] 3] $x1 [lindex [instance_box $lower] 1]] -soft
  }
}

# taps and row cuts around the macros, which keep cells out of the halos; the pair channels keep no rows
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {$pair_channel - $macro_halo}]

save_stage 1_floorplan
