# Platform views
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $platform_vts {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $platform_macros {
  read_lef $lef_dir/$macro.lef
}

# Read the slow and fast Liberty of every flavour, macros at both, since the
# macros have only a typical view
proc read_corners {} {
  global platform_dir platform_vts platform_lib_groups platform_macros
  define_corners ss ff
  foreach {corner tag} {ss SS ff FF} {
    foreach vt $platform_vts {
      foreach {group date} $platform_lib_groups {
        read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib*]
      }
    }
    foreach macro $platform_macros {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
  }
}

# Fail on a supply pin that no net reaches
proc check_supply_pins {block} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}

# Read the constraints, failing on any query that finds nothing and on any
# endpoint that no constraint reaches
proc read_constraints {sdc {free ""}} {
  foreach command {get_cells get_clocks get_lib_cells get_nets get_pins get_ports} {
    rename ::$command ::sdc_$command
    proc ::$command {args} [format {
      set found [sdc_%1$s {*}$args]
      if {![llength $found]} {
        error "%1$s $args matches nothing"
      }
      return $found
    } $command]
  }
  set failed [catch {uplevel #0 [list source $sdc]} message]
  foreach command {get_cells get_clocks get_lib_cells get_nets get_pins get_ports} {
    rename ::$command {}
    rename ::sdc_$command ::$command
  }
  if {$failed} {
    error $message
  }
  foreach port $free {
    unset_case_analysis [get_ports $port]
  }
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints
  set unconstrained [sta::redirect_string_end]
  if {[string trim $unconstrained] ne ""} {
    error "constraints leave endpoints unconstrained:\n$unconstrained"
  }
}

# Switch the timer to another mode. Reading the constraints again keeps the
# path exceptions of the mode before, so the exceptions that differ between
# modes are removed first: the bounds on the resets into their synchronizers,
# which functional mode alone has, and those at the SRAM inputs. Shift mode
# leaves scan_en free, since case analysis at 1 would stop every clock gate
# in the timer and leave the gated flops untimed.
proc read_mode {mode} {
  unset_path_exceptions -from [get_ports {rst_n ring_rst_n}]
  set macros [get_cells -filter "ref_name =~ fakeram*" *]
  unset_path_exceptions -to [get_pins -of_objects $macros -filter "direction == input && name != clk"]
  set ::env(SIGNOFF_MODE) $mode
  read_constraints $::env(FLOW_SDC) [expr {$mode eq "shift" ? "scan_en" : ""}]
}
