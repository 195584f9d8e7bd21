# Hand-off constraints check

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff: FAIL setting $name is not given"
    exit 1
  }
  return $::env($name)
}

set sdc [setting HANDOFF_SDC]
set top [setting HANDOFF_TOP]
set libs [setting HANDOFF_LIBS]
set netlist [setting HANDOFF_NETLIST]
set spef [setting HANDOFF_SPEF]
set label [file tail $sdc]
foreach file [concat $libs [list $sdc $netlist $spef]] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "handoff: FAIL $label: input $file is missing or empty"
    exit 1
  }
}

# Evaluate the file where only SDC commands exist, so that a sourced file, a
# variable or a procedure of the project's own fails
set sdc_commands {
  current_design create_clock create_generated_clock group_path set_case_analysis set_clock_groups
  set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_disable_timing
  set_driving_cell set_false_path set_fanout_load set_ideal_network set_input_delay set_input_transition
  set_load set_max_capacitance set_max_delay set_max_fanout set_max_transition set_min_delay
  set_min_pulse_width set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number
  set_propagated_clock set_resistance set_timing_derate set_units set_wire_load_model
  all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells get_lib_pins
  get_nets get_pins get_ports
}
set plain [interp create -safe]
foreach command [$plain eval info commands] {
  if {$command ni {rename}} {
    $plain eval [list rename $command {}]
  }
}
foreach command $sdc_commands {
  $plain alias $command list
}
$plain eval [list rename rename {}]
set channel [open $sdc]
set text [read $channel]
close $channel
if {[catch {$plain eval $text} message]} {
  puts "handoff: FAIL $label is not plain SDC: $message"
  exit 1
}
interp delete $plain
puts "handoff: $label holds plain SDC commands only"

# Read it on the hand-off netlist and parasitics, where every object must resolve
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $top
read_spef $spef
set failures 0
sta::redirect_string_begin
set status [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$status} {
  puts "handoff: FAIL $label: $error"
  exit 1
}
foreach line [split $messages \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    puts "handoff: FAIL $label: $line"
    incr failures
  }
}
set setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "handoff: $label read on $netlist, worst setup $setup ps and hold $hold ps at this corner"
if {$failures} {
  puts "handoff: FAIL $label, $failures faults"
  exit 1
}
puts "handoff: PASS $label"
