# Exchange clock tree

source $flow_dir/common/scan.tcl
source $flow_dir/common/tree.tcl

# Hang the banks on the register tree, then repair setup and hold
build_clock_tree $level_macros {wclk rclk}

estimate_parasitics -placement
report_stage cts
