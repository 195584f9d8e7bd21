# Slice power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Offset of a horizontal strap from the core's lower edge, so that it lies
# where it lies in the base revision
proc horizontal_offset {offset pitch} {
  set shifted [expr {fmod($offset - $::die_shift, $pitch)}]
  if {$shifted < 0} {
    set shifted [expr {$shifted + $pitch}]
  }
  return [format %.4f $shifted]
}

# Rails on M1 and M2, straps on M5 outside the partitions, M6 and M7, mesh on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch \
  -offset [horizontal_offset 2.0 $m6_strap_pitch]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch $m7_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$m8_pitch / 2 - $mesh_width}] -pitch $m8_pitch \
  -offset [horizontal_offset 2.0 $m8_pitch]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Wider cut pitches keep the V6 and V8 arrays within the spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Lanes take the M6 straps on their M5 supply pins
define_pdn_grid -name lane -voltage_domains CORE -macro -cells dmp_lane -halo "$block_halo $block_halo $block_halo $block_halo"
add_pdn_connect -grid lane -layers {M5 M6}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078

# The exchange draws the banks' current, so its M7 straps are denser
define_pdn_grid -name exchange -voltage_domains CORE -macro -cells dmp_exchange -halo "$block_halo $block_halo $block_halo $block_halo"
add_pdn_stripe -grid exchange -layer M7 -width 0.544 -spacing 0.16 -pitch $m7_exchange_pitch -offset 1.0
add_pdn_connect -grid exchange -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid exchange -layers {M7 M8}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
