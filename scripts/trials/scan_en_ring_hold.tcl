# Trial: scan_en into the ring clock domain
# Not a flow stage (run r23). The SDC counts scan_en's input delay from clk,
# so its paths to ring_clk registers fall under the clock-crossing false hold
# and sign-off reads no hold for them in capture. This session adds the same
# window counted from the ring clock's mean arrival and reads hold at FF on
# those paths, with parasitics extracted here.
#
#   TRIAL_DB=build/flow/6_final.odb openroad -exit scripts/trials/scan_en_ring_hold.tcl
source flow/settings.tcl
source flow/platform.tcl
read_corners
read_db $::env(TRIAL_DB)
set ::clock_tree_built 1
read_mode capture

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef build/trials/scan_en_ring_hold.spef
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

# Report before and after the ring reference
set ring_pins [get_pins -of_objects [all_registers -clock ring_clk -cells] -filter "direction == input"]
proc worst_to {pins} {
  set paths [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay min -scenes ff]
  if {![llength $paths]} {
    return "none"
  }
  format %.2f [get_property [lindex $paths 0] slack]
}
set all_paths [find_timing_paths -from [get_ports scan_en] -path_delay min -scenes ff]
puts "trial: capture, scan_en from clk: worst hold at ff [format %.2f [get_property [lindex $all_paths 0] slack]] ps, to [get_full_name [get_property [lindex $all_paths 0] endpoint]]"
puts "trial: capture, scan_en from clk: worst hold at ff into ring_clk registers [worst_to $ring_pins] ps"
source /opt/signoff/sdc.tcl
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
puts "trial: capture, scan_en also from ring_clk: worst hold at ff into ring_clk registers [worst_to $ring_pins] ps"
report_checks -from [get_ports scan_en] -to $ring_pins -scenes ff -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -from [get_ports scan_en] -to $ring_pins -scenes ff -path_delay min
