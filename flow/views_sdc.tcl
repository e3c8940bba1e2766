# Hand-off view: constraints of one mode
source flow/settings.tcl
source flow/platform.tcl
source flow/views_common.tcl
set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)

# Read the layout with its parasitics, so that the port budgets count from
# the register nearest the routed clock's mean arrival, as in sign-off
read_corners
read_slvt_corners
read_db $views/mau_stage.odb
foreach corner {ss ff} {
  read_spef -corner $corner $views/mau_stage_$corner.spef
}
set ::clock_tree_built 1

# Read the project's constraints in this mode and write them out flat. The
# endpoint check in shift mode runs with scan_en free, as in the flow, since
# OpenSTA passes no clock edge through a gate whose test enable is held at 1.
# The case is then set again, so that the view holds the mode as sign-off
# reads it.
set ::env(SIGNOFF_MODE) $mode
if {$mode eq "shift"} {
  read_constraints $::env(FLOW_SDC) scan_en
  set_case_analysis 1 [get_ports scan_en]
} else {
  read_constraints $::env(FLOW_SDC)
}
write_sdc -no_timestamp $views/mau_stage_$mode.sdc
check_view $views/mau_stage_$mode.sdc "^create_clock .*-name clk " "^create_clock .*-name ring_clk " "^set_case_analysis"
puts "views: $mode constraints written"
