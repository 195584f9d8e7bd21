# Exchange clock tree

source $flow_dir/common/scan.tcl
source $flow_dir/common/tree.tcl

# Hang the bank gates on the register tree, then repair setup and hold
build_clock_tree $level_macros $macro_clock_pins

estimate_parasitics -placement
report_stage cts
