# Lane floorplan

initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Place the sample store along the south edge, pins facing north
set srams [find_instances fakeram7_256x32]
if {[llength $srams] != 2} {
  error "expected 2 fakeram7_256x32, found [llength $srams]"
}
place_macro_row $srams [lindex $core_area 0] [lindex $core_area 1] $sram_pitch 0 R270

# Cut rows and insert taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place pins by side: samples west, LLRs east, control and tables north, scan south
place_pin_groups $pin_groups $pin_hor_layers $pin_ver_layers

report_design_area
