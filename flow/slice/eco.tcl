# Slice repair on routed wires

source $flow_dir/common/route.tcl
repair_routed

# List the pins over their slew limit on the extracted wires
unset_case_analysis [get_ports -quiet {scan_en scan_mode}]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
reread_constraints
set slew_pins {}
foreach line [split $slew_report \n] {
  if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
    lappend slew_pins $pin
  }
}

# Double the drive of each such pin's buffer or inverter. The repair above
# judges slew on global routes, which do not show a detour of the last
# detailed routing: in release 3.0 one net from the exchange to lane YI went
# round the lanes for 36 fF in the narrower channel and reached 0.321 ns.
set block [ord::get_db_block]
if {[llength $slew_pins] > 0} {
  global_route -start_incremental
}
foreach pin $slew_pins {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $master -> kind drive suffix]} {
    error "eco: $pin is over its slew limit behind $master, which has no stronger twin here"
  }
  set stronger ""
  foreach candidate [list ${kind}x[expr {2 * $drive}]_$suffix ${kind}x[expr {2 * $drive}]f_$suffix] {
    if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
      set stronger $candidate
      break
    }
  }
  if {$stronger eq ""} {
    error "eco: no twin of $master with twice its drive for $pin"
  }
  log_step "eco: [$inst getName] from $master to $stronger for the slew at $pin"
  $inst swapMaster [[ord::get_db] findMaster $stronger]
}

# Legalize and route the changed cells again
if {[llength $slew_pins] > 0} {
  detailed_placement
  global_route -end_incremental
  route_eco_changes
  extract_and_report eco
}
