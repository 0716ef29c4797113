source flow/common.tcl
source flow/checks.tcl
set ::clock_tree_built 1
open_scenes 9_global_route

# detailed routes along the global guides
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer

# Hold again on extracted wires, with the margin that the estimates before routing no longer assure. Sign-off
# takes each port's budget from its own corner's mean clock arrival, which moved port paths by a few ps.
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
check_route_violations $build_dir/reports/10_detail_route_drc.rpt
if {[check_wiring]} { error "the routed wiring has opens or dead ends" }

# saved before extraction, which drops the router's patches
save_stage 10_detail_route

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_scene_summary 10_detail_route
