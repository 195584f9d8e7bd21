# Slice clock trees

source $flow_dir/common/scan.tcl
source $flow_dir/common/tree.tcl

# Trees of clk and pclk, which balance the partitions' clock pins by the
# insertion delay of their timing views, then repair setup and hold
build_clock_tree {} {}

estimate_parasitics -placement
report_stage cts
