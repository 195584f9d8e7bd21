# Slice floorplan

initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Place the lanes and the exchange from their placed abstracts
foreach {name master x y orient} $partitions {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "partition $name of $master not found"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  log_step "partition $name at $x $y $orient"
}

# Cut rows and insert taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $block_halo -halo_width_y $block_halo

# Place pins by side
place_pin_groups $pin_groups $pin_hor_layers $pin_ver_layers

report_design_area
