# Routing, repair on routed wires and the finish

set extraction_rules $platform_dir/rcx_patterns.rules

# Timing of the worst endpoints, with wires from extraction
proc extract_and_report {stage} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::out_dir/$stage.spef
  read_spef $::out_dir/$stage.spef
  reread_constraints
  report_stage $stage
}

# The port budgets hang on the mean clock arrival, so read them again on new wires
proc reread_constraints {} {
  read_sdc $::env(PNR_SDC)
  set_propagated_clock [all_clocks]
  add_block_hold_margin
  add_partition_budgets
}

proc timing_met {} {
  return [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0}]
}

# Global route, repair on its wires, detailed route
proc route_design {} {
  set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer $::layer_adjustment
  global_route -congestion_iterations 100 -congestion_report_file $::out_dir/reports/congestion.rpt
  estimate_parasitics -global_routing
  reread_constraints
  report_stage groute

  # Repair what the global routes show, keeping the routes of untouched nets.
  # The build may give the hold repair options of the router's own, so that
  # ends which already meet the margin get no padding here.
  if {![timing_met]} {
    set hold_options {}
    if {[info exists ::env(PNR_ROUTE_HOLD_OPTIONS)]} {
      set hold_options $::env(PNR_ROUTE_HOLD_OPTIONS)
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $::setup_margin
    repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent {*}$hold_options
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    reread_constraints
    report_stage groute_repaired
  }

  detailed_route -output_drc $::out_dir/reports/route_drc.rpt -verbose 1
  for {set round 1} {$round <= 3 && [reroute_violations $::out_dir/reports/route_drc.rpt] > 0} {incr round} {
    log_step "route: round $round of routing again where violations were left"
  }
  set antennas [check_antennas -report_file $::out_dir/reports/antenna.rpt]
  log_step "route: $antennas antenna violations"

  # Extraction refuses a route with shorts or opens left, which the repair
  # stage routes again: report on the global routes then
  if {[catch {extract_and_report route} message]} {
    log_step "route: no extraction ($message), reported on global routes"
    estimate_parasitics -global_routing
    reread_constraints
    report_stage route
  }
}

# Repair on extracted wires, buffer the ports that still meet logic, then
# route the touched nets again
proc repair_routed {} {
  if {[catch {extract_and_report eco_before} message]} {
    log_step "eco: no extraction ($message), routing the leftovers first"
    detailed_route -output_drc $::out_dir/reports/eco_drc.rpt -verbose 1
    for {set round 1} {$round <= 3 && [reroute_violations $::out_dir/reports/eco_drc.rpt] > 0} {incr round} {
      log_step "eco: round $round of routing again where violations were left"
    }
    extract_and_report eco_before
  }
  global_route -start_incremental
  buffer_logic_ports $::hold_buffer {clk pclk scan_en scan_mode}

  # Repair slew and load on extracted wires with the scan ports free. Under
  # their case analysis the scan enable tree carries no transition, and a
  # rebuffered branch of it drove 54 enables at 0.41 ns unseen.
  unset_case_analysis [get_ports -quiet {scan_en scan_mode}]
  if {[info exists ::eco_slew_margin]} {
    repair_design -slew_margin $::eco_slew_margin
  } else {
    repair_design
  }
  read_sdc $::env(PNR_SDC)
  set_propagated_clock [all_clocks]
  add_block_hold_margin
  add_partition_budgets

  # Repair timing after slew and load, whose buffers can take a path's last
  # picoseconds, and hold wherever it has less than its margin in hand
  if {![timing_met] || [sta::worst_slack_cmd min] < $::eco_hold_margin * 1e-12} {
    repair_timing -setup -setup_margin $::eco_setup_margin
    repair_timing -hold -hold_margin $::eco_hold_margin -max_buffer_percent $::hold_buffer_percent
  }
  detailed_placement
  global_route -end_incremental
  route_eco_changes
  extract_and_report eco

  # The first round's slew buffers and moved cells are timed on estimates
  # until they are routed; a miss that the new extraction shows takes one more
  # round of setup and hold repair on it
  for {set round 2} {$round <= $::eco_rounds && ![timing_met]} {incr round} {
    log_step "eco: round $round of repair on extracted wires"
    global_route -start_incremental
    repair_timing -setup -setup_margin $::eco_setup_margin
    repair_timing -hold -hold_margin $::eco_hold_margin -max_buffer_percent $::hold_buffer_percent
    detailed_placement
    global_route -end_incremental
    route_eco_changes
    extract_and_report eco
  }
}

proc route_eco_changes {} {
  detailed_route -output_drc $::out_dir/reports/eco_drc.rpt -verbose 1
  for {set round 1} {$round <= 3 && [reroute_violations $::out_dir/reports/eco_drc.rpt] > 0} {incr round} {
    log_step "eco: round $round of routing again where violations were left"
  }
}

# Take the wires off the signal nets of a violation report and route them
# again. An incremental route sometimes leaves a pin access at a bank's
# corner against its supply bar, which a fresh attempt clears.
proc reroute_violations {report} {
  set names {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          lappend names [string map {\\ ""} $name]
        }
      }
    }
  }
  close $channel
  set names [lsort -unique $names]
  if {[llength $names] == 0} {
    return 0
  }
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name of the violation report not found"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  log_step "eco: [llength $names] nets with violations routed again: [lrange $names 0 4]"
  detailed_route -output_drc $report -verbose 1
  return [llength $names]
}

# Fill every row, keep the taps, and check what the layout holds
proc finish_design {} {
  filler_placement $::filler_cells
  global_connect
  check_placement -verbose
  set antennas [check_antennas -report_file $::out_dir/reports/antenna.rpt]
  log_step "finish: $antennas antenna violations"
  extract_and_report finish
  report_design_area
}
