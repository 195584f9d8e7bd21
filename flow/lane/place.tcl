# Lane placement

source $flow_dir/common/scan.tcl

# Keep room for hold buffers on the SRAM pin side until legalization
set bands [pin_side_bands [find_instances fakeram7_256x34] $hold_buffer_band 40]

# Place once for wire length, then stitch the chains by location
global_placement -density $place_density -skip_io
stitch_scan_chains $scan_chains $first_stage_pattern $out_dir/reports/scan_chains.txt

# Place again for timing with the chains in
global_placement -timing_driven -density $place_density -incremental
estimate_parasitics -placement
repair_design -case_ports
foreach band $bands {
  odb::dbBlockage_destroy $band
}

# Add the spare clusters before legalization
source $flow_dir/common/spares.tcl
insert_spare_cells $spare_clusters $spare_clock_port
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
