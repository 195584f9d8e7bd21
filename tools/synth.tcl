# Synthesis of one level

# Level, output folder and RTL files
set level [lindex $argv 0]
set out [lindex $argv 1]
set sources [lrange $argv 2 end]
set top [dict get {lane dmp_lane exchange dmp_exchange slice dmp_slice} $level]
file mkdir $out
puts "synthesis: $level ($top) into $out"

set_thread_count 4

# Read the SS corner in both threshold flavours, LVT first for the units and the flops
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
  }
}

# Read the macro views last, since their units are ns and pF
set blocks {}
switch $level {
  lane { read_liberty $lib_dir/fakeram7_256x34.lib }
  exchange { read_liberty $lib_dir/fakeregfile_128x64.lib }
  slice {
    foreach {block module} {lane dmp_lane exchange dmp_exchange} {
      set view $::env(BLOCK_BUILD)/$block/pnr/abstract/${block}_ss.lib
      if {[file exists $view]} {
        puts "synthesis: $module timed by $view"
        read_liberty $view
      } else {
        puts "synthesis: $module has no timing view yet"
      }
      lappend blocks $module
    }
  }
}

# Keep to flops that have a scan twin, since the physical flow swaps DFFHQN for
# SDFH, and no scan flop has a Q output, a falling edge or an asynchronous reset.
# ICGx1 stays free for the register clock gates that the RTL places, and
# ICGx4DC for its macro clock gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DFFASRH* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4_* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_SL ICGx4DC_ASAP7_75t_SL}

# Keep every register under its own name and polarity, for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
foreach block $blocks {
  read_rtl -blackbox $block
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Build
synthesize -effort medium -stages $out/stages
write_netlist $out/synth.v

# Report area, timing and cells
report_results > $out/results.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_cell_usage > $out/cell_usage.rpt

# Count cells by threshold flavour, and the flops
set flavours {LVT 0 SLVT 0 RVT 0 other 0}
set flops 0
set total 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  switch -glob $master {
    *_ASAP7_75t_L { dict incr flavours LVT }
    *_ASAP7_75t_SL { dict incr flavours SLVT }
    *_ASAP7_75t_R { dict incr flavours RVT }
    default { dict incr flavours other }
  }
  if {[string match {DFF*} $master] || [string match {SDF*} $master]} {
    incr flops
  }
}
set standard [expr {$total - [dict get $flavours other]}]
set slvt_share [expr {$standard ? 100.0 * [dict get $flavours SLVT] / $standard : 0.0}]

# Write the cell report
set report [open $out/cells.rpt w]
puts $report "level $level"
puts $report "top $top"
puts $report "cells $total"
dict for {flavour count} $flavours {
  puts $report "cells_$flavour $count"
}
puts $report "flops $flops"
puts $report [format "slvt_share_pct %.1f" $slvt_share]
puts $report [format "worst_slack_ps %.1f" [worst_slack -max]]
close $report
puts "synthesis: $total cells, $flops flops, [format %.1f $slvt_share]% SLVT, worst slack [format %.1f [worst_slack -max]] ps"
