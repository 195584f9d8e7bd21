# Worst setup slack through each pin of a partition's boundary

proc setting {name} {
  if {![info exists ::env($name)]} {
    puts "budget: FAIL setting $name is not given"
    exit 1
  }
  return $::env($name)
}

set top [setting PIN_TOP]
set libs [setting PIN_LIBS]
set netlists [setting PIN_NETLISTS]
set top_spef [setting PIN_SPEF_TOP]
set block_spefs [setting PIN_SPEF_BLOCKS]
set sdc [setting PIN_SDC]
set prefix [setting PIN_PREFIX]
set patterns [setting PIN_PATTERNS]
set report [setting PIN_REPORT]

foreach file [concat $libs $netlists $sdc $top_spef] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "budget: FAIL input $file is missing or empty"
    exit 1
  }
}

# Design, parasitics and constraints with the clock tree in place
foreach lib $libs {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top
read_spef $top_spef
foreach {instance spef} $block_spefs {
  if {![file isfile $spef]} {
    puts "budget: FAIL no parasitics for $instance ($spef missing)"
    exit 1
  }
  read_spef -path $instance $spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# One line a pin: its name without the prefix, and the worst slack through it
set out [open $report w]
set count 0
foreach pattern $patterns {
  if {$prefix eq ""} {
    set pins [get_ports -quiet $pattern]
  } else {
    set pins [get_pins -quiet $prefix/$pattern]
  }
  if {[llength $pins] == 0} {
    puts "budget: FAIL no pin matches $prefix/$pattern"
    exit 1
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    if {$prefix ne ""} {
      set name [string range $name [expr {[string length $prefix] + 1}] end]
    }
    set paths [find_timing_paths -path_delay max -through $pin -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "budget: FAIL no timed path through $name"
      exit 1
    }
    set path [lindex $paths 0]
    puts $out [format "%s %.1f %s %s" $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    incr count
  }
}
close $out
puts "budget: $count pins of $top timed into $report"
