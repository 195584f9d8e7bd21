# Lane clock tree

source $flow_dir/common/scan.tcl
source $flow_dir/common/tree.tcl

# Hang the SRAMs on the register tree, then repair setup and hold
build_clock_tree $level_macros clk

estimate_parasitics -placement
report_stage cts
