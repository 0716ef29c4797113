source flow/common.tcl
source flow/checks.tcl
set ::clock_tree_built 1
open_scenes 9_global_route

# detailed routes along the global guides
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
check_route_violations $build_dir/reports/10_detail_route_drc.rpt
if {[wiring_faults]} { error "the routed wiring has opens or dead ends" }

# saved before extraction, which drops the router's patches
save_stage 10_detail_route

extract_routed $platform_dir/rcx_patterns.rules
report_scene_summary 10_detail_route
