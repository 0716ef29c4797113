source flow/common.tcl
source flow/checks.tcl
open_stage 4_slices

# timing-driven global placement around the fixed macros and sliced registers
global_placement -timing_driven -density $place_density
source flow/scan_chains.tcl

# buffering of high-fanout nets, such as the scan enable, repair of slew and capacitance, and legal rows
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary 5_global_place
check_constraints $build_dir/reports/5_global_place_check_setup.rpt
check_macros
check_supplies

save_stage 5_global_place
write_verilog -remove_cells [list $tap_cell] $build_dir/5_global_place.v
