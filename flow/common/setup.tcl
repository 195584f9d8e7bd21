# Session setup

set flow_dir [file normalize [file dirname [info script]]/..]
set level $::env(PNR_LEVEL)
set out_dir [file normalize $::env(PNR_OUT)]
file mkdir $out_dir $out_dir/reports

source $flow_dir/common/platform.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/$level/settings.tcl

set_thread_count $::env(PNR_THREADS)

# Read the kit and partition abstracts, which a saved stage already holds
proc read_physical_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach macro $::level_macros {
    read_lef $::lef_dir/$macro.lef
  }
  foreach block $::level_blocks {
    read_lef [block_view $block lef]
  }
}

# Read Liberty for setup and hold corners, or for one corner alone
set corners {ss ff}
if {[info exists ::env(PNR_CORNERS)]} {
  set corners $::env(PNR_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [string toupper $corner]
  foreach lib [corner_libs $kit_corner] {
    read_liberty -corner $corner $lib
  }
  foreach macro $level_macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach block $level_blocks {
    read_liberty -corner $corner [block_view $block $corner]
  }
}
