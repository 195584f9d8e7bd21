# Clock skew across the partitions

proc setting {name} {
  if {![info exists ::env($name)]} {
    puts "skew: FAIL setting $name is not given"
    exit 1
  }
  return $::env($name)
}

set corner [setting SKEW_CORNER]
set side [setting SKEW_ARRIVAL]
set top [setting SKEW_TOP]
set libs [setting SKEW_LIBS]
set netlists [setting SKEW_NETLISTS]
set sdc_files [setting SKEW_SDC]
set top_spef [setting SKEW_SPEF_TOP]
set block_spefs [setting SKEW_SPEF_BLOCKS]
set core_clock [setting SKEW_CLOCK]
set top_clocks [setting SKEW_TOP_CLOCKS]
set limit [setting SKEW_LIMIT]

set failures 0
proc fail {text} {
  incr ::failures
  puts "skew: FAIL $::corner: $text"
}

proc ps {value} {
  format %.1f $value
}

# Check the settings
if {$side ni {late early}} {
  puts "skew: FAIL $corner: SKEW_ARRIVAL must be late or early, not '$side'"
  exit 1
}
if {![string is double -strict $limit] || $limit < 0} {
  puts "skew: FAIL $corner: limit '$limit' is not a time in ps"
  exit 1
}
if {[llength $block_spefs] % 2 != 0} {
  puts "skew: FAIL $corner: SKEW_SPEF_BLOCKS must pair each instance with a file"
  exit 1
}
set partitions [dict keys $block_spefs]
if {![llength $partitions]} {
  puts "skew: FAIL $corner: no partition instances given"
  exit 1
}
foreach file [concat $libs $netlists $sdc_files] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "skew: FAIL $corner: input $file is missing or empty"
    exit 1
  }
}

# Load the design
set started [clock seconds]
puts "skew: $corner, top $top from [llength $netlists] netlists"
foreach lib $libs {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top

# Read the top's parasitics, then each partition copy's under its instance
if {$top_spef ne "" && [file isfile $top_spef]} {
  read_spef $top_spef
  puts "skew: $corner: parasitics of the top from $top_spef"
} else {
  fail "no parasitics for the top ([expr {$top_spef eq "" ? "none given" : "$top_spef missing"}])"
}
foreach {instance spef} $block_spefs {
  if {[get_cells -quiet $instance] eq ""} {
    fail "no instance $instance for its parasitics"
  } elseif {[file isfile $spef]} {
    read_spef -path $instance $spef
    puts "skew: $corner: parasitics of $instance from $spef"
  } else {
    fail "no parasitics for $instance ($spef missing)"
  }
}

# Apply the constraints with the clock tree in place
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts "skew: $corner: clocks [join [lmap clock [all_clocks] {get_name $clock}] {, }], loaded in [expr {[clock seconds] - $started}] s"

# Time the design before reading arrivals. Reading an arrival property
# before the first timing update crashes this OpenSTA.
sta::worst_slack -max

# Every clock net must carry whole parasitics. The report lists each driver
# one space in and, under a partly annotated driver, its loads two spaces in.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> unannotated partial]} {
  fail "the parasitic annotation report can't be parsed"
} else {
  set clock_drivers 0
  set listed 0
  set kind ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set kind "no parasitics"
      continue
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set kind "partial parasitics"
      continue
    } elseif {$kind eq "" || ![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    incr listed
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      set pin [[sta::top_instance] find_pin $name]
    }
    if {$pin eq ""} {
      fail "driver $name from the annotation report can't be found"
    } elseif {[sta::is_clock $pin]} {
      fail "clock driver $name has $kind"
      incr clock_drivers
    }
  }
  if {$listed != $unannotated + $partial} {
    fail "the annotation report lists $listed drivers, not [expr {$unannotated + $partial}]"
  }
  puts "skew: $corner: $unannotated drivers without parasitics and $partial partly annotated, $clock_drivers of them on a clock"
}

# Arrival of each register's active edge, in ps after the clock edge
if {$side eq "late"} {
  set property arrival_max_rise
  set check_delay min
} else {
  set property arrival_min_rise
  set check_delay max
}
puts "skew: $corner: $side arrivals ($property) of the rising edge at every register and macro clock pin"

proc group_of {pin} {
  set name [get_full_name $pin]
  foreach partition $::partitions {
    if {[string first "$partition/" $name] == 0} {
      return $partition
    }
  }
  return top
}

# {group {pin arrival}} of one clock; an empty result means the clock can't be measured
proc arrivals {clock_name} {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    fail "no clock $clock_name"
    return {}
  }
  set edge_ps [expr {[lindex [$clock waveform] 0] * 1e12}]
  set pins [all_registers -clock $clock_name -clock_pins]
  set rising [all_registers -rise_clock $clock_name -clock_pins]
  if {[llength $rising] != [llength $pins]} {
    fail "[expr {[llength $pins] - [llength $rising]}] registers of $clock_name are not triggered on its rising edge"
  }
  set found {}
  foreach pin $rising {
    set value [get_property $pin $::property]
    if {![string is double -strict $value] || abs($value) > 1e9} {
      fail "arrival '$value' at [get_full_name $pin] can't be used"
      continue
    }
    set arrival [expr {[sta::time_ui_sta $value] * 1e12 - $edge_ps}]
    dict set found [group_of $pin] $pin $arrival
  }
  return $found
}

# {count min mean max min_pin max_pin} of one group
proc summary {pins} {
  set low 1e30
  set high -1e30
  set sum 0.0
  dict for {pin arrival} $pins {
    set sum [expr {$sum + $arrival}]
    if {$arrival < $low} {
      set low $arrival
      set low_pin $pin
    }
    if {$arrival > $high} {
      set high $arrival
      set high_pin $pin
    }
  }
  set count [dict size $pins]
  list $count $low [expr {$sum / $count}] $high $low_pin $high_pin
}

proc print_table {clock_name groups stats} {
  puts [format "skew: %s: %-5s %-10s %6s %8s %8s %8s %8s" $::corner $clock_name group count min mean max spread]
  foreach group $groups {
    if {![dict exists $stats $group]} {
      puts [format "skew: %s: %-5s %-10s %6d %8s %8s %8s %8s" $::corner $clock_name $group 0 - - - -]
      continue
    }
    lassign [dict get $stats $group] count low mean high
    puts [format "skew: %s: %-5s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $::corner $clock_name $group $count $low $mean $high [expr {$high - $low}]]
  }
}

# Measure the core clock by group
set groups [concat $partitions top]
set core [arrivals $core_clock]
set stats {}
foreach group $groups {
  if {[dict exists $core $group]} {
    dict set stats $group [summary [dict get $core $group]]
  } else {
    fail "no register of $core_clock found in $group"
  }
}
foreach group [dict keys $core] {
  if {$group ni $groups} {
    fail "registers of $core_clock in unexpected group $group"
  }
}
print_table $core_clock $groups $stats
dict for {group summary} $stats {
  lassign $summary - - - - low_pin high_pin
  puts "skew: $corner: $core_clock $group earliest at [get_full_name $low_pin], latest at [get_full_name $high_pin]"
}

# Measure the top's own clocks, which must reach no partition
foreach clock_name $top_clocks {
  set found [arrivals $clock_name]
  set top_stats {}
  foreach group [dict keys $found] {
    dict set top_stats $group [summary [dict get $found $group]]
    if {$group ne "top"} {
      fail "$clock_name reaches [dict size [dict get $found $group]] registers in $group"
    }
  }
  if {![dict exists $found top]} {
    fail "no register of $clock_name found in the top"
  }
  print_table $clock_name [lsort -unique [concat top [dict keys $found]]] $top_stats
}

# Cross-check one pin against the clock path of a timing report
proc cross_check {pin} {
  set name [get_full_name $pin]
  set instance [get_full_name [$pin instance]]
  # Pass the command as a list, because the report runs in a scope of its own
  # and quietly drops an error
  set command [list report_checks -path_delay $::check_delay -from [get_clocks $::core_clock] \
    -to [get_cells $instance] -format full_clock_expanded -digits 3]
  with_output_to_variable report $command
  set edge ""
  set reported ""
  set capture 0
  foreach line [split $report "\n"] {
    if {[string match "*data arrival time*" $line]} {
      set capture 1
    } elseif {$capture && [regexp {^\s*\S+\s+(\S+)\s+clock (\S+) \(rise edge\)} $line -> time clock_name]} {
      set edge $time
    } elseif {$capture && $edge ne "" && [string first " $name (" $line] >= 0
              && [regexp {^\s*\S+\s+(\S+)\s} $line -> time]} {
      set reported [expr {([sta::time_ui_sta $time] - [sta::time_ui_sta $edge]) * 1e12}]
      break
    }
  }
  return $reported
}

if {[dict size $stats]} {
  set candidates {}
  dict for {group pins} $core {
    dict for {pin arrival} $pins {
      lappend candidates [list $arrival $pin]
    }
  }
  set checked 0
  foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 19] {
    lassign $candidate arrival pin
    set reported [cross_check $pin]
    if {$reported eq ""} continue
    set checked 1
    set name [get_full_name $pin]
    if {abs($reported - $arrival) > 0.01} {
      fail "arrival at $name is [ps $arrival] ps, but its path with -path_delay $check_delay reports [ps $reported] ps"
    } else {
      puts "skew: $corner: arrival at $name, [format %.3f $arrival] ps, matches its path with -path_delay $check_delay"
    }
    break
  }
  if {!$checked} {
    fail "no timing path found to cross-check an arrival"
  }
}

# Compare the groups
if {[llength [dict keys $stats]] == [llength $groups]} {
  set means [lmap group $groups { list [lindex [dict get $stats $group] 2] $group }]
  set means [lsort -real -index 0 $means]
  lassign [lindex $means 0] low_mean low_group
  lassign [lindex $means end] high_mean high_group
  set spread [expr {$high_mean - $low_mean}]
  puts "skew: $corner: spread of the group means [ps $spread] ps, from $low_group at [ps $low_mean] to $high_group at [ps $high_mean] ps"

  set global -1e30
  foreach late_group $groups {
    lassign [dict get $stats $late_group] - - - high - high_pin
    foreach early_group $groups {
      if {$early_group eq $late_group} continue
      lassign [dict get $stats $early_group] - low - - low_pin
      if {$high - $low > $global} {
        set global [expr {$high - $low}]
        set global_pins [list [get_full_name $high_pin] [get_full_name $low_pin]]
      }
    }
  }
  puts "skew: $corner: global skew [ps $global] ps, from [lindex $global_pins 1] to [lindex $global_pins 0]"

  if {$spread > $limit} {
    fail "spread of the group means [ps $spread] ps is over the limit of $limit ps ($low_group [ps $low_mean], $high_group [ps $high_mean])"
  } else {
    puts "skew: ok   $corner: spread of the group means [ps $spread] ps is within the limit of $limit ps"
  }
}

# Summarize the clock tree as the timer sees it
report_clock_latency -clock [get_clocks $core_clock] -digits 3

set elapsed [expr {[clock seconds] - $started}]
if {$failures > 0} {
  puts "skew: FAIL $corner, $failures faults, $elapsed s"
  exit 1
}
puts "skew: PASS $corner, spread of the group means [ps $spread] ps, global skew [ps $global] ps, $elapsed s"
exit 0
