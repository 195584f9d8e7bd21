# Slice finish

source $flow_dir/common/route.tcl
finish_design
