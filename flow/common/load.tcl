set platform $::env(PLATFORM_DIR)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach block $block_masters {
  read_lef $::env(BUILD_ROOT)/$block/$block.lef
}

# CORNERS
# One corner (slow) unless CORNERS names more. Each block view belongs to one corner, because a
# view written with several corners loaded carries the slow clock-to-output at every corner.
set flow_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set corner_tags {slow SS typical TT fast FF}
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
}
proc read_corner_liberty {corner file} {
  if {[llength $::flow_corners] > 1} {
    read_liberty -corner $corner $file
  } else {
    read_liberty $file
  }
}

# Cell libraries go first, because the first Liberty read sets the time unit (ps). The SRAMs
# have one view, which serves every corner.
foreach corner $flow_corners {
  set tag [dict get $corner_tags $corner]
  foreach vt $cell_vts {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_2\[12\]*.lib*]] {
      read_corner_liberty $corner $lib
    }
  }
  foreach master $macro_masters {
    read_corner_liberty $corner $platform/lib/NLDM/$master.lib
  }
  # A view of the shift mode reads the partitions' views of that mode
  foreach block $block_masters {
    if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne "func"} {
      read_corner_liberty $corner $::env(BUILD_ROOT)/$block/$block.$corner.$::env(VIEW_MODE).lib
    } else {
      read_corner_liberty $corner $::env(BUILD_ROOT)/$block/$block.$corner.lib
    }
  }
}

set_dont_use $dont_use_cells
# The delay cells fall under the ban on fractional drives, but hold repair needs them
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}

# Timer settings of the installed router: a level that sets timing_as_signoff times every arc as
# sign-off's timer does (see tools/README.rst)
run_hook timer
