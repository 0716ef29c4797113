source flow/common.tcl
set ::clock_tree_built 1
set view_dir $build_dir/views
file mkdir $view_dir

if {[info exists ::env(VIEW_CORNER)]} {
  # one corner a session, so that each timing view carries its own corner's delays
  set corner $::env(VIEW_CORNER)
  set libs [string map [list _SS_ [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]] $slow_libs]
  set_thread_count $thread_count
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  foreach lib [concat $libs $macro_libs] { read_liberty $lib }
  read_db $build_dir/final/$design.odb

  # parasitics
  # The kit has one set of extraction rules, so the files of the three corners hold the same values.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/${design}_$corner.spef
  read_spef $view_dir/${design}_$corner.spef

  # timing model
  # The constraints are read once the parasitics are in, so that the port delays count from the routed
  # clock arrival. The top times its own drivers, so the port driving cell stays out of the model.
  set ::block_views 1
  read_constraints [dict get $mode_constraints func]
  write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
} else {
  # both modes at both corners, as the flow timed the final layout
  open_scenes final/$design

  # abstract
  # Each layer that the layout uses, M1 to M7, is blocked over the whole block. M8 and M9 hold no shape and
  # stay free for the top's power grid.
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

  # netlists without fill and taps
  set physical_cells [concat [list $tap_cell] $fill_cells]
  write_verilog -remove_cells $physical_cells $view_dir/$design.v
  write_verilog -include_pwr_gnd -remove_cells $physical_cells $view_dir/${design}_power.v

  # constraints of each mode
  # write_sdc names the slow library of the port driving cell, which a reader at another corner has not
  # loaded, so the name is taken out and the cell is found in whichever library is read
  foreach mode $modes {
    set sdc $view_dir/${design}_$mode.sdc
    write_sdc -mode $mode -map_hpins $sdc
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set channel [open $sdc w]
    puts -nonewline $channel $text
    close $channel
  }
}
