# Exchange floorplan

initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Place the banks near the crossbars they serve, pins facing west
set interleaver_banks [find_instances fakeregfile_128x64 $interleaver_pattern]
set deinterleaver_banks [find_instances fakeregfile_128x64 $deinterleaver_pattern]
if {[llength $interleaver_banks] != 4 || [llength $deinterleaver_banks] != 4} {
  error "expected 4 + 4 banks, found [llength $interleaver_banks] + [llength $deinterleaver_banks]"
}
set north_row_y [expr {[lindex $core_area 3] - 33.6}]
place_macro_row $interleaver_banks $bank_first_x $north_row_y $bank_pitch 0 R0
place_macro_row $deinterleaver_banks $bank_first_x [lindex $core_area 1] $bank_pitch 0 R0

# Cut rows and insert taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place pins by side: lane buses west, decoder east, control north, scan south
place_pin_groups $pin_groups $pin_hor_layers $pin_ver_layers

report_design_area
