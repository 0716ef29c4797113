source flow/common.tcl

read_views
read_def $::env(CONGESTION_DEF)
set block [ord::get_db_block]

# The clock is declared only so that the router keeps the clock nets on their own layers.
create_clock -name clk -period 889 [get_ports clk]

# The map is drawn from OpenROAD's own global route, which runs with the flow's layers and adjustments but is
# not the layout tool's router, so its overflow can differ from the flow's report.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -congestion_iterations $route_congestion_rounds -allow_congestion -verbose

# overflow edges from the flow's report
set report [expr {[info exists ::env(CONGESTION_REPORT)] ? $::env(CONGESTION_REPORT) : ""}]
if {$report ne ""} {
  set overflow [odb::dbMarkerCategory_fromTR [$block getChip] overflow $report]
}

# Gcells below 90% of their adjusted capacity are left out, so the macros and the hot spots stay readable.
gui::show {
  gui::set_display_controls Nets/* visible false
  gui::set_display_controls {Shape Types/Routing/*} visible false
  gui::set_display_controls {Shape Types/Special Routing/*} visible false
  gui::set_display_controls Instances/StdCells/* visible false
  gui::set_display_controls Instances/Physical/* visible false
  gui::set_display_controls {Heat Maps/Routing Congestion} visible true
  gui::set_heatmap Routing DisplayMin 90
  gui::set_heatmap Routing ShowLegend 1
  if {[info exists overflow]} { gui::select_marker_category $overflow }
  save_image -width 720 $::env(CONGESTION_PICTURE)
} false
