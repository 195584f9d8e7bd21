# Lane scan flops

source $flow_dir/common/scan.tcl
swap_scan_flops scan_en
report_design_area
