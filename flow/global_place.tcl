# Global placement
source flow/settings.tcl
source flow/platform.tcl
set build $::env(FLOW_BUILD)

read_corners
read_db $build/2_scan.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $platform_signal_layers -] -clock [join $platform_clock_layers -]
set_dont_use $platform_dont_use

read_constraints $::env(FLOW_SDC)
set_placement_padding -global -right $platform_padding_sites

# Global placement
global_placement -timing_driven -routability_driven -density $place_density -pad_right $platform_padding_sites

# Legalize, so that later checks see every cell clear of the macro keep-outs
detailed_placement
check_placement

write_db $build/3_1_global.odb
