source flow/common.tcl
source flow/checks.tcl
set ::clock_tree_built 1
open_scenes $routed_stage

# every gap in the rows filled, supplies joined
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
check_route_violations $build_dir/reports/11_final_drc.rpt

# final views, written before extraction, which drops the router's patches
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $final_dir/$design.v

extract_routed $platform_dir/rcx_patterns.rules
report_scene_summary 11_final
