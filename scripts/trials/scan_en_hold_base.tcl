# Trial, not a flow stage (run r21): the base's final database with the
# extraction that the ECO patch step writes of it, hold at FF in shift mode
# read with scan_en free, as read_mode leaves it, and then with the false path
# from scan_en that the base's timing ECO stage and the ECO layout set.
#
#   FLOW_SDC=constraints/mau_stage.sdc TRIAL_DB=build/flow/6_final.odb \
#   TRIAL_SPEF=build/eco/flow/5_eco_base.spef openroad -exit scripts/trials/scan_en_hold_base.tcl
source flow/settings.tcl
source flow/platform.tcl
read_corners
read_db $::env(TRIAL_DB)
set ::clock_tree_built 1
read_mode shift
foreach corner {ss ff} {
  read_spef -corner $corner $::env(TRIAL_SPEF)
}
puts "trial: base, shift, scan_en free: worst hold at ff [format %.2f [sta::worst_slack -min -scene ff]] ps"
report_checks -scenes ff -path_delay min -group_path_count 3 -endpoint_path_count 1
# Reason: sign-off holds scan_en constant in every mode, so no path from it is timed there
set_false_path -from [get_ports scan_en]
puts "trial: base, shift, false path from scan_en: worst hold at ff [format %.2f [sta::worst_slack -min -scene ff]] ps"
report_checks -scenes ff -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end
# The capture path into the scan input of program_valid[57], a flop on the
# clock net that the ECO's new flops join, for its clock arrival in the base
read_mode capture
puts "trial: base, capture: hold at ff into program_valid\[57\]/SI [format %.2f [get_property [lindex [find_timing_paths -path_delay min -scenes ff -to [get_pins {u_front/u_program/program_valid[57]$_SDFFE_PN0P_/SI}]] 0] slack]] ps"
report_checks -scenes ff -path_delay min -to [get_pins {u_front/u_program/program_valid[57]$_SDFFE_PN0P_/SI}]
