# Slice repair on routed wires

source $flow_dir/common/route.tcl
repair_routed
