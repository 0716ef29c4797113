source flow/common.tcl
source flow/checks.tcl
set ::clock_tree_built 1
open_scenes 8_clock_repair

# Global routes of the repaired placement, with no repair in this stage. Repairs here sized up and added cells
# where the placement had left room for the wires, and each time a gcell edge ended over capacity among them.
# The routed design is repaired on extracted wires in the ECO stage instead.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router's rounds against overflow go on to their limit, since it otherwise ends them once two rounds gain
# little. Detailed routing starts only from a route without overflow.
# The router writes the report only where congestion is left, so an earlier run's report goes first.
set report $build_dir/reports/9_congestion.rpt
file delete $report
global_route -verbose -congestion_iterations $route_congestion_rounds -congestion_report_file $report
report_overflow $report
if {[report_entries $report]} { error "global route ends with overflow" }

estimate_parasitics -global_routing
report_scene_summary 9_global_route
check_macros
check_supplies

save_stage 9_global_route
