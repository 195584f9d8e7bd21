# Lane power recovery

source $flow_dir/common/route.tcl
recover_power
