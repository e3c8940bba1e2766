# Hand-off view helpers

# Fail unless a view exists and holds a line for each pattern. Returns the
# number of lines that match the first.
proc check_view {file args} {
  if {![file exists $file] || [file size $file] == 0} {
    error "view [file tail $file] was not written"
  }
  set counts {}
  foreach pattern $args {
    if {[catch {exec grep -c -E -e $pattern $file} count]} {
      error "view [file tail $file] has no line matching '$pattern'"
    }
    lappend counts $count
  }
  return [lindex $counts 0]
}

# Read every flavour's Liberty of one corner, and the macros' only view. The
# ECO revision's repair may also take super-low-threshold cells.
proc read_corner_libraries {tag} {
  global platform_dir platform_vts platform_lib_groups platform_macros
  foreach vt [concat $platform_vts SL] {
    foreach {group date} $platform_lib_groups {
      read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib*]
    }
  }
  foreach macro $platform_macros {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

# The super-low-threshold Liberty at the flow's two corners, beside those of
# read_corners, which leaves that flavour out: without it the ECO revision's
# SLVT cells have no timing, and an endpoint behind them is unconstrained
proc read_slvt_corners {} {
  global platform_dir platform_lib_groups
  foreach {corner tag} {ss SS ff FF} {
    foreach {group date} $platform_lib_groups {
      read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_SLVT_${tag}_nldm_$date.lib*]
    }
  }
}
