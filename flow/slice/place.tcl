# Slice placement

source $flow_dir/common/scan.tcl

# Fence the feedthrough stages, the sequencer and the top's own logic
set block [ord::get_db_block]
proc fence_cells {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "fence $name holds no cell"
  }
  log_step "fence $name: $count cells"
}
fence_cells lane_channel $lane_channel $channel_registers
fence_cells sequencer $sequencer_region $sequencer_cells
fence_cells north_east $north_east_region $north_east_cells
fence_cells east $east_region $east_registers

# Keep the south band free of logic: an exclusive region whose only members
# are its taps. The reduced revision has no band.
if {[lindex $core_area 1] < $south_band_top} {
  set band_region [odb::dbRegion_create $block south_band]
  $band_region setRegionType EXCLUSIVE
  odb::dbBox_create $band_region [ord::microns_to_dbu [lindex $core_area 0]] [ord::microns_to_dbu [lindex $core_area 1]] \
    [ord::microns_to_dbu [lindex $core_area 2]] [ord::microns_to_dbu $south_band_top]
  set band_group [odb::dbGroup_create $band_region south_band]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP} && [ord::dbu_to_microns [[$inst getBBox] yMin]] < $south_band_top} {
      $band_group addInst $inst
    }
  }
}

# Place once for wire length, then stitch the chains by location
global_placement -density $place_density -skip_io
stitch_scan_chains $scan_chains $first_stage_pattern $out_dir/reports/scan_chains.txt
buffer_logic_ports $hold_buffer {clk pclk scan_en scan_mode}

# Place again for timing with the chains in
global_placement -timing_driven -density $place_density -incremental
estimate_parasitics -placement
repair_design -case_ports
# Add the spare clusters before legalization
source $flow_dir/common/spares.tcl
insert_spare_cells $spare_clusters $spare_clock_port
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
