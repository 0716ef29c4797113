source flow/common.tcl
source flow/checks.tcl
open_stage 5_global_place

# setup repair on the placed wires, then legal rows again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_timing_summary 6_detail_place
check_macros
check_supplies

save_stage 6_detail_place
write_verilog -remove_cells [list $tap_cell] $build_dir/6_detail_place.v
