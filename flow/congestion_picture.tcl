# Congestion picture of the globally routed database, for the README and the
# run records. It routes 5_1_grt.odb globally again with the flow's own layer
# adjustments (the guides in a database give the global router no usage of
# its own) and saves the router's congestion heat map of the whole die. It
# writes no database, so no flow stage depends on it.
source flow/settings.tcl
source flow/platform.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

read_db $build/5_1_grt.odb
set_routing_layers -signal [join $platform_signal_layers -] -clock [join $platform_clock_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $reports/congestion_picture.rpt

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_heatmap Routing Layer all
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true

set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]] -width 800 $reports/congestion.png
exit
