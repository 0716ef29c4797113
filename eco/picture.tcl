source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# the cells and nets that ECO 1 added, and the registers whose inputs it took over
set cells [lmap inst [$block getInsts] { expr {[string match eco1_* [$inst getName]] ? [$inst getName] : [continue]} }]
set nets [lmap net [$block getNets] { expr {[string match eco1_* [$net getName]] ? [$net getName] : [continue]} }]
set registers [lmap inst [$block getInsts] {
  expr {[regexp {^u_axil_regs\.(rdata_q\\?\[[0-5]\\?\]|rresp_error_q|bresp_error_q)\$} [$inst getName]] ? [$inst getName] : [continue]}
}]
if {[llength $cells] == 0} { error "no cell of the ECO in $::env(PICTURE_DEF)" }

# the part of the die where the change lies, with a margin, up to the north edge
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set x0 $die_x1
set x1 $die_x0
set y0 $die_y1
foreach name [concat $cells $registers] {
  lassign [instance_box [$block findInst $name]] cell_x0 cell_y0 cell_x1 cell_y1
  set x0 [expr {min($x0, $cell_x0 - 5)}]
  set x1 [expr {max($x1, $cell_x1 + 5)}]
  set y0 [expr {min($y0, $cell_y0 - 5)}]
}

gui::show {
  gui::set_display_controls Nets/Power visible false
  gui::set_display_controls Nets/Ground visible false
  gui::set_display_controls {Shape Types/Special Routing/*} visible false
  gui::set_display_controls Instances/StdCells/* visible false
  gui::set_display_controls Instances/Physical/* visible false
  gui::set_display_controls {Shape Types/Routing/*} visible false
  foreach name $cells { gui::highlight_inst $name 0 }
  foreach name $nets { gui::highlight_net $name 0 }
  foreach name $registers { gui::highlight_inst $name 1 }
  save_image -area [list $x0 $y0 $x1 $die_y1] -width 1000 $::env(PICTURE_FILE)
} false
