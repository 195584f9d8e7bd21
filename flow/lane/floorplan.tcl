# Lane floorplan

initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Place the sample store at the south end of the west and east edges, pins facing the logic
foreach {name orient edge} $srams {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "SRAM $name not found"
  }
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set x [expr {$edge eq "west" ? [lindex $core_area 0] : [lindex $core_area 2] - $width - 0.048}]
  place_macro_on_grid $inst $x [lindex $core_area 1] $orient M5 M4 $straps $strap_pitch
}

# Cut rows and insert taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place pins by side: samples west, LLRs east, control and tables north, scan south
place_pin_groups $pin_groups $pin_hor_layers $pin_ver_layers

report_design_area
