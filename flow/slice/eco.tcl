# Slice repair on routed wires

source $flow_dir/common/route.tcl
repair_routed

# The project's flat timing of the whole slice counts the port budgets from a
# register whose clock arrives, midway between its early and late arrival, at
# the mean over every register, the partitions' included. The partitions'
# registers lie behind their own trees, so that mean falls later than the mean
# over the top's registers that this session and sign-off count from, and the
# register chosen there arrives late by more, since its tree is longer. In the
# first layout of release 3.1 (base revision, SS, 833 ps) the mean moved from
# 329.9 to 335.3 ps and the late arrival of the reference from 351.8 ps at
# ft_stage2_q[15] to 363.9 ps at a register of lane YQ: 12.1 ps later, so that
# eq_valid to u_tables.current_set kept +4.9 ps in sign-off and missed by
# 7.2 ps flat. The inputs' setup is therefore repaired once more with their
# maximum delays 15 ps longer, and then read back as the constraints give them.
set flat_input_margin_ps 15

proc delay_clock_inputs {clock margin} {
  set sdc_file $::out_dir/reports/eco_constraints.sdc
  write_sdc -no_timestamp -digits 4 $sdc_file
  set channel [open $sdc_file]
  set delays {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_input_delay ([0-9.]+) (.* -max .*)$} $line -> value rest]
        && [string first "-clock \[get_clocks {$clock}\]" $rest] >= 0} {
      lappend delays "set_input_delay [format %.4f [expr {$value + $margin}]] $rest"
    }
  }
  close $channel
  if {[llength $delays] == 0} {
    error "eco: no maximum input delay of $clock in $sdc_file"
  }
  foreach line $delays {
    eval $line
  }
  log_step "eco: [llength $delays] maximum input delays of $clock lengthened by $margin ps"
}

delay_clock_inputs clk $flat_input_margin_ps
report_stage eco_flat_before
if {![timing_met]} {
  log_step "eco: repair of the inputs' paths with the flat timing's margin"
  global_route -start_incremental
  repair_timing -setup -setup_margin $::eco_setup_margin
  repair_timing -hold -hold_margin $::eco_hold_margin -max_buffer_percent $::hold_buffer_percent
  detailed_placement
  global_route -end_incremental
  route_eco_changes
  extract_and_report eco_flat
  delay_clock_inputs clk $flat_input_margin_ps
  report_stage eco_flat_after
  reread_constraints
}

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
