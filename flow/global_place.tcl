source flow/common.tcl
source flow/checks.tcl
open_stage 4_slices

# timing-driven global placement around the fixed macros and sliced registers
global_placement -timing_driven -density $place_density

# buffering of high-fanout nets, such as the scan enable, and repair of slew and capacitance
estimate_parasitics -placement
repair_design

report_timing_summary 5_global_place
check_constraints $build_dir/reports/5_global_place_check_setup.rpt
check_macros
check_supplies 0

save_stage 5_global_place
write_verilog -remove_cells [list $tap_cell] $build_dir/5_global_place.v
