# Run one stage of the physical flow

source [file dirname [info script]]/setup.tcl

set stage $::env(PNR_STAGE)
set previous [previous_stage $stage]
log_step "$level $stage"

# Load the netlist or the previous stage
if {$previous eq ""} {
  read_physical_views
  read_verilog $::env(PNR_NETLIST)
  link_design $top_module
} else {
  read_db $out_dir/$previous.odb
}

# Behind the tree, the budgets count from the tree's mean arrival
set ::clock_tree_built [expr {[lsearch -exact $stage_order $previous] >= [lsearch -exact $stage_order cts]}]
read_sdc $::env(PNR_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
add_block_hold_margin
add_partition_budgets
source $platform_dir/setRC.tcl
if {[info exists extra_layer_rc]} {
  foreach {layer resistance} $extra_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
}
set_dont_use $dont_use_cells

# Run the level's own script for this stage
source $flow_dir/$level/$stage.tcl

# Stop where a macro clock pin has lost its own gate
if {[llength $level_macros] > 0} {
  source $flow_dir/common/scan.tcl
  source $flow_dir/common/tree.tcl
  check_macro_gates $level_macros $macro_clock_pins
}

save_stage $stage
log_step "$level $stage done"
