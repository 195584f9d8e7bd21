# Exchange floorplan

initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Place the banks on the north and south edges, pins facing west
set interleaver_banks [find_instances fakeregfile_128x64 $interleaver_pattern]
set deinterleaver_banks [find_instances fakeregfile_128x64 $deinterleaver_pattern]
if {[llength $interleaver_banks] != 4 || [llength $deinterleaver_banks] != 4} {
  error "expected 4 + 4 banks, found [llength $interleaver_banks] + [llength $deinterleaver_banks]"
}
set north_row_y [expr {[lindex $core_area 3] - 33.6}]
foreach {banks y} [list $interleaver_banks $north_row_y $deinterleaver_banks [lindex $core_area 1]] {
  set x $bank_first_x
  foreach bank $banks {
    place_macro_on_grid $bank $x $y R0 M5 M4 $straps $m5_strap_pitch
    set x [expr {$x + $bank_pitch}]
  }
}

# Cut rows and insert taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place pins by side: lane buses west, decoder east, control north, scan south
place_pin_groups $pin_groups $pin_hor_layers $pin_ver_layers

report_design_area
