source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# macros looked up once for all bands
rename macro_instance find_macro_instance
proc macro_instance {pattern} {
  global macros_found
  if {![info exists macros_found($pattern)]} { set macros_found($pattern) [find_macro_instance $pattern] }
  return $macros_found($pattern)
}

# The band boxes go in as regions only so that they are drawn. The database is never written.
for {set bit 0} {$bit < $slice_bits} {incr bit} {
  lassign [band_box $bit] x0 y0 x1 y1
  odb::dbBox_create [odb::dbRegion_create $block band$bit] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

# sliced registers by name, odd and even bits in two colours
set highlights {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(u_quad_lane\.state_q|u_mix_layer\.stage_q|u_mix_layer\.out_q)\\?\[(\d+)\\?\]} $name -> register index]} {
    lappend highlights $name [expr {$index % $slice_bits % 2}]
  } elseif {[regexp {^(.*)\.operand_[ab]_q\\?\[(\d+)\\?\]} $name -> multiplier bit]} {
    lappend highlights $name [expr {$bit % 2}]
  }
}

# spare cells of a level with spares: flops and gates in two further colours, and those that a change uses, named
# by its ECO map, in a third; beside the latest change's spares, those of earlier changes take a fourth
proc read_used_spares {variable} {
  set used [dict create]
  if {[info exists ::env($variable)]} {
    set channel [open $::env($variable)]
    while {[gets $channel line] >= 0} {
      if {[string match spare_* $line]} { dict set used [lindex [split $line ,] 0] 1 }
    }
    close $channel
  }
  return $used
}
set used_spares [read_used_spares PICTURE_USED_SPARES]
set new_spares [read_used_spares PICTURE_NEW_SPARES]
if {$spares} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_spares $name]} {
      lappend highlights $name 4
    } elseif {[dict exists $used_spares $name]} {
      lappend highlights $name [expr {[dict size $new_spares] ? 7 : 4}]
    } elseif {[string match spare_* $name]} {
      lappend highlights $name [expr {[string match *_flop_* $name] ? 2 : 3}]
    }
  }
}

# Highlights and labels exist only in a running gui, so the picture is drawn inside one.
gui::show {
  gui::set_display_controls Nets/Power visible false
  gui::set_display_controls Nets/Ground visible false
  gui::set_display_controls {Shape Types/Routing/*} visible false
  gui::set_display_controls {Shape Types/Special Routing/*} visible false
  gui::set_display_controls Instances/StdCells/* visible false
  gui::set_display_controls Instances/Physical/* visible false
  foreach {name group} $highlights { gui::highlight_inst $name $group }

  lassign [band_box 0] x0 y0 x1 y1
  gui::add_label [expr {($x0 + $x1) / 2}] [expr {$y0 - 3}] "bit 0"
  lassign [band_box [expr {$slice_bits - 1}]] x0 y0 x1 y1
  gui::add_label [expr {($x0 + $x1) / 2}] [expr {$y1 + 2}] "bit [expr {$slice_bits - 1}]"

  # wide enough for the gui to print every macro's name
  save_image -width 1200 $::env(PICTURE_FILE)
} false
