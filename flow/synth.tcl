# Synthesis
yosys -import
source flow/settings.tcl

set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $build/lib $reports

# Unpack the slow-corner Liberty, since ABC reads no compressed files
set libs {}
foreach vt $platform_vts {
  foreach {group date} $platform_lib_groups {
    set packed [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date.lib*]
    set plain $build/lib/[file tail [string map {.gz {}} $packed]]
    exec gzip -dcf $packed > $plain
    lappend libs $plain
  }
}
set flop_lib [lindex $libs 0]
set first_vt [lindex $platform_vts 0]

set dont_use {}
foreach pattern $platform_dont_use {
  lappend dont_use -dont_use $pattern
}

# Read cells and macros as black boxes
puts "synth: reading [llength $::env(FLOW_RTL)] RTL files"
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach macro $platform_macros {
  read_liberty -overwrite -setattr liberty_cell -lib $platform_dir/lib/NLDM/$macro.lib
}

# Elaborate with every unit kept as a module
read_slang --ignore-assertions --keep-hierarchy --top $platform_top {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $platform_top

# Optimize and map generic logic. The generic ABC pass stays and adders stay
# as gates, since dropping the one or mapping FAx1 gave more area and less slack.
puts "synth: generic synthesis"
synth -top $platform_top
opt -purge

# Name each flop after the register it holds
yosys rename -wire {t:$_*DFF*}

# Map flops, with DFFHQx4 barred because it has no scan twin
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# Map logic for delay at the core period
puts "synth: mapping for $synth_period_ps ps"
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$first_vt"
puts $handle "set_load $synth_load_ff"
close $handle
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -D $synth_period_ps {*}$liberty_args {*}$dont_use -constr $constraints
setundef -zero
splitnets
opt_clean -purge

# Tie constants
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first_vt H -locell TIELOx1_ASAP7_75t_$first_vt L

# Report cells and area by module
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_area.txt stat {*}$liberty_args -top $platform_top

write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v
puts "synth: wrote $build/1_synth.v"
