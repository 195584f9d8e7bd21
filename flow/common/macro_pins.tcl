# Timing at the macro pins

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/tree.tcl

# Load the finished level with its extraction
set corner [lindex $corners 0]
set spef $out_dir/finish.spef
if {![file exists $spef]} {
  error "macro pins: no extraction $spef; finish the level first"
}
read_db $out_dir/finish.odb
source $platform_dir/setRC.tcl
read_spef $spef
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]

# Time every pin of each macro at this corner
set path $out_dir/reports/macro_pins_${corner}_$::env(CORE_PERIOD_PS).txt
set table [open $path w]
puts $table "# level $level, core period $::env(CORE_PERIOD_PS) ps, corner $corner, func, extracted"
puts $table "# macro | clock pin | clock arrival ps | gate | enable setup ps | enable hold ps | worst input setup ps | worst input hold ps (pin) | inputs under 40 ps hold | worst output setup ps"
set worst_hold ""
set count 0
set pin_rows {}
foreach inst [find_instances [lindex $level_macros 0]] {
  set name [$inst getName]
  set clock_names $macro_clock_pins
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" || $pin_name in $clock_names} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [get_pins $name/$pin_name]
    } else {
      lappend outputs [get_pins $name/$pin_name]
    }
  }

  # Input pins: setup and hold against the macro clock
  set input_setup ""
  set input_hold ""
  set hold_pin ""
  set under 0
  foreach pin $inputs {
    set setup [expr {[get_property $pin slack_max]}]
    set hold [expr {[get_property $pin slack_min]}]
    if {$input_setup eq "" || $setup < $input_setup} {
      set input_setup $setup
    }
    if {$input_hold eq "" || $hold < $input_hold} {
      set input_hold $hold
      set hold_pin [get_full_name $pin]
    }
    if {$hold < 40} {
      incr under
    }
    lappend pin_rows [format "%s | %.1f | %.1f" [get_full_name $pin] $setup $hold]
  }
  set output_setup ""
  foreach pin $outputs {
    set setup [expr {[get_property $pin slack_max]}]
    if {$output_setup eq "" || $setup < $output_setup} {
      set output_setup $setup
    }
  }
  if {$worst_hold eq "" || $input_hold < $worst_hold} {
    set worst_hold $input_hold
  }
  incr count [llength $inputs]

  # Clock pins and the gates in front of them
  foreach clock_name $clock_names {
    set clock_pin [get_pins $name/$clock_name]
    set arrival [expr {[get_property $clock_pin [expr {$corner eq "ff" ? "arrival_min_rise" : "arrival_max_rise"}]]}]
    set gate [macro_clock_gate [$inst findITerm $clock_name]]
    set gate_name none
    set enable_setup none
    set enable_hold none
    if {$gate ne ""} {
      set gate_name [$gate getName]
      set enable [get_pins $gate_name/ENA]
      set enable_setup [format %.1f [expr {[get_property $enable slack_max]}]]
      set enable_hold [format %.1f [expr {[get_property $enable slack_min]}]]
    }
    puts $table [format "%s | %s | %.1f | %s | %s | %s | %.1f | %.1f (%s) | %d of %d | %.1f" $name $clock_name $arrival \
      $gate_name $enable_setup $enable_hold $input_setup $input_hold $hold_pin $under [llength $inputs] $output_setup]
  }
}
puts $table [format "# worst input hold %.1f ps over %d macro input pins" $worst_hold $count]

# Every input pin, in the order of the macros' pins
puts $table "# input pin | setup ps | hold ps"
foreach row $pin_rows {
  puts $table $row
}
close $table
log_step [format "macro pins: %s at %s, worst input hold %.1f ps over %d pins, table in %s" $level $corner $worst_hold $count $path]
