source flow/settings.tcl

# one corner a session, so that each timing view carries its own corner's delays
set corner $::env(VIEW_CORNER)
set corner_map [dict create slow _SS_ typical _TT_ fast _FF_]
set libs [string map [list _SS_ [dict get $corner_map $corner]] $slow_libs]
set view_dir $build_dir/views
file mkdir $view_dir

set_thread_count $thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $libs $macro_libs] { read_liberty $lib }
read_db $build_dir/final/$design.odb

set ::clock_tree_built 1
set ::block_views 1
read_sdc constraints/func.sdc

source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_sdc -map_hpins $view_dir/${design}_func.sdc
  write_verilog $view_dir/$design.v
}
