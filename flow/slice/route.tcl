# Slice routing

source $flow_dir/common/route.tcl
route_design
