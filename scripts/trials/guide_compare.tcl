# Trial, not a flow stage (run r14): the guides stored in a routed database
# for named nets, against the guides that a full global route of the same
# database draws once every signal wire is gone. Prints the guide length in
# um on each layer, both ways. Stops on a net that the database lacks.
#
#   CMP_DB=build/flow/5_3_swap.odb CMP_NETS="net1 net2" \
#     openroad -no_init -no_splash -exit -threads 4 scripts/trials/guide_compare.tcl
#
# CMP_SLVT=1 reads the SLVT cells' LEF too, for the ECO revision's databases.
source flow/settings.tcl
source flow/platform.tcl
if {[info exists ::env(CMP_SLVT)]} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
source flow/eco_route.tcl
read_db $::env(CMP_DB)
set block [ord::get_db_block]
# Net names keep their escaped brackets, so they are split, not read as a list
set nets [split $::env(CMP_NETS) " "]

proc guide_summary {net} {
  set per {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr per [[$guide getLayer] getName] [expr {max([$box dx], [$box dy]) / 1000}]
  }
  return $per
}

foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $::env(CMP_DB)"
  }
  set stored($name) [guide_summary $net]
}
puts "cmp: [destroy_signal_wires $block] wires destroyed"
foreach net [$block getNets] {
  $net clearGuides
}
set_routing_layers -signal [join $platform_signal_layers -] -clock [join $platform_clock_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -allow_congestion -verbose
foreach name $nets {
  puts "cmp: $name stored $stored($name)  full [guide_summary [$block findNet $name]]"
}
