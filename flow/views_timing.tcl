# Hand-off view: timing abstract of one corner
source flow/settings.tcl
source flow/platform.tcl
source flow/views_common.tcl
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# Load this corner's Liberty alone. With several corners in one session the
# model's clock to output came from the slow corner at every corner.
read_corner_libraries [string toupper $corner]
read_db $views/mau_stage.odb
read_spef $views/mau_stage_$corner.spef
set ::clock_tree_built 1

# Read the functional constraints without their port drivers. A driving cell
# on the clock port is counted into every arc of the model, and the chip's
# own drivers are timed at the top.
set sdc [open $::env(FLOW_SDC)]
set text [read $sdc]
close $sdc
set drivers [regsub -all -line {^\s*set_driving_cell\M.*$} $text "" text]
if {$drivers == 0} {
  error "no set_driving_cell in $::env(FLOW_SDC) to leave out"
}
file mkdir $views/logs
set model_sdc $views/logs/timing_model_$corner.sdc
set sdc [open $model_sdc w]
puts -nonewline $sdc $text
close $sdc
set ::env(SIGNOFF_MODE) func
read_constraints $model_sdc

write_timing_model -library_name mau_stage_$corner -cell_name $platform_top $views/mau_stage_$corner.lib
set arcs [check_view $views/mau_stage_$corner.lib {timing_type\s*:\s*rising_edge} "^\\s*cell\\s*\\(\"?$platform_top\"?\\)" {timing_type\s*:\s*setup_rising} {timing_type\s*:\s*hold_rising}]
puts "views: $corner timing abstract with $arcs clock to output arcs"
