source flow/common.tcl
source flow/checks.tcl
set ::clock_tree_built 1
open_scenes 8_clock_repair

# global routes
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $build_dir/reports/9_congestion_first.rpt
report_overflow $build_dir/reports/9_congestion_first.rpt

# Repairs on the routed wires. Hold is mended only where it fails: padding every narrow margin here took over a
# thousand buffers into the crowded datapath, and the routed design is repaired on extracted wires anyway.
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose

# All nets again around the repaired cells. A few single tracks stay over the adjusted capacity at the state
# banks' pin edges, each with free tracks left; the detailed router's check is what stops the flow.
global_route -verbose -congestion_report_file $build_dir/reports/9_congestion.rpt
report_overflow $build_dir/reports/9_congestion.rpt

estimate_parasitics -global_routing
report_scene_summary 9_global_route
check_macros
check_supplies

save_stage 9_global_route
