# Abstract views of a finished level
#
# The LEF and the parasitics are written in a session of their own, each
# corner's timing view in a session that has loaded that corner alone, and
# each mode's constraints at one grade's period in a session with every
# corner loaded.

source [file dirname [info script]]/setup.tcl

set view $::env(PNR_VIEW)
read_db $out_dir/finish.odb
file mkdir [file dirname [block_view $level lef]]
set view_dir [file dirname [block_view $level lef]]

if {$view eq "lef"} {
  # Write each supply bar whole and again as short pieces. The IR solver ties
  # a partition's current to the middle of each pin rectangle, so bars alone
  # would draw the whole partition's current at its center line. The whole
  # bars keep the top's via arrays as wide as its straps.
  set bars_lef [file rootname [block_view $level lef]]_bars.lef
  write_abstract_lef -bloat_occupied_layers $bars_lef
  puts [exec python3 $flow_dir/common/split_supply_pins.py $bars_lef --out [block_view $level lef] \
    --layer $supply_pin_layer --length $abstract_pin_piece]

  # Extract once for every corner, since the kit has one set of RC rules. The
  # extractor's coupling values change in their last digits with the Liberty
  # corner loaded, so the corner sessions read this file and extract nothing.
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/$level.spef
} elseif {$view in {func shift}} {
  # Resolve the budgets' reference to the mean clock arrival into plain
  # commands, with the register clock pin chosen over every corner
  source $platform_dir/setRC.tcl
  foreach corner $corners {
    read_spef -corner $corner $view_dir/$level.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(PNR_MODE_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 $view_dir/$level.$view.$::env(CORE_PERIOD_PS)ps.sdc
  log_step "$level constraints of mode $view at $::env(CORE_PERIOD_PS) ps written for corners $corners"
} else {
  # Time the wires of the LEF session's extraction
  source $platform_dir/setRC.tcl
  read_spef $view_dir/$level.spef

  # Read the constraints without their port drivers. A driving cell on the clock
  # port would be counted into every arc of the timing model, which the top then
  # reads as a shorter hold time.
  rename set_driving_cell set_driving_cell_from_sdc
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc $::env(PNR_SDC)
  set_propagated_clock [all_clocks]
  rename set_driving_cell ""
  rename set_driving_cell_from_sdc set_driving_cell

  write_timing_model -corner $view -library_name ${level}_$view [block_view $level $view]

  # Write the mean clock arrival at the registers and macros, counted from the
  # clock port as the timing model counts it, for the top's tree to balance
  report_checks -path_delay max -group_path_count 1 > /dev/null
  set latency_file [file rootname [block_view $level $view]]_clock.txt
  set channel [open $latency_file w]
  puts $channel "# clock registers min_ps mean_ps max_ps"
  foreach clock [all_clocks] {
    set arrivals [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_max_rise}]
    if {[llength $arrivals] == 0} {
      error "no registers on clock [get_name $clock]"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $channel [format "%s %d %.1f %.1f %.1f" [get_name $clock] [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
  }
  close $channel
  set channel [open $latency_file]
  log_step "$level clock arrivals at $view: [lindex [split [string trim [read $channel]] \n] end]"
  close $channel
  log_step "$level abstract $view written"
}
