# Flat timing of the slice across its partitions

proc setting {name} {
  if {![info exists ::env($name)]} {
    puts "timing: FAIL setting $name is not given"
    exit 1
  }
  return $::env($name)
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set top [setting FLAT_TOP]
set libs [setting FLAT_LIBS]
set netlists [setting FLAT_NETLISTS]
set sdc_files [setting FLAT_SDC]
set top_spef [setting FLAT_SPEF_TOP]
set block_spefs [setting FLAT_SPEF_BLOCKS]
set label "$mode $corner"

set failures 0
proc fail {text} {
  incr ::failures
  puts "timing: FAIL $::label: $text"
}

# Inputs must all exist; parasitics that are missing are reported and the run goes on without them
foreach file [concat $libs $netlists $sdc_files] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "timing: FAIL $label: input $file is missing or empty"
    exit 1
  }
}
puts "timing: $label, top $top from [llength $netlists] netlists"
foreach lib $libs {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top

# Parasitics: the top's own, then each partition copy's under its instance
set annotated 0
if {$top_spef ne "" && [file isfile $top_spef]} {
  read_spef $top_spef
  incr annotated
  puts "timing: $label: parasitics of the top from $top_spef"
} else {
  fail "no parasitics for the top ([expr {$top_spef eq "" ? "none given" : "$top_spef missing"}])"
}
foreach {instance spef} $block_spefs {
  if {[get_cells -quiet $instance] eq ""} {
    fail "no instance $instance for its parasitics"
  } elseif {[file isfile $spef]} {
    read_spef -path $instance $spef
    incr annotated
    puts "timing: $label: parasitics of $instance from $spef"
  } else {
    fail "no parasitics for $instance ($spef missing)"
  }
}

# Constraints of the mode, with the clock tree in place
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts "timing: $label: clocks [join [lmap clock [all_clocks] {get_name $clock}] {, }]"

# Count the cell inputs and output ports that a pin drives, across the hierarchy
proc leaf_loads {pin} {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  set count 0
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    set direction [get_property $other direction]
    if {([$other is_leaf] && $direction eq "input") || ([$other is_top_level_port] && $direction eq "output")} {
      incr count
    }
  }
  $iterator finish
  return $count
}

# Every driver with a load must be annotated once parasitics are read. The
# extractor writes no net for an output that drives nothing (the spare carry
# outputs of adders, unused register file bits), so those are counted apart.
sta::worst_slack -max
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> unannotated partial]} {
  fail "the parasitic annotation report can't be parsed"
} else {
  set listed 0
  set unloaded 0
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
      continue
    }
    set loads [leaf_loads $pin]
    if {$kind eq "no parasitics" && $loads == 0} {
      incr unloaded
    } else {
      fail "driver $name has $kind and $loads loads"
    }
  }
  if {$annotated == 0} {
    fail "no parasitics were read"
  }
  if {$listed != $unannotated + $partial} {
    fail "the annotation report lists $listed drivers, not [expr {$unannotated + $partial}]"
  }
  puts "timing: $label: $unannotated drivers without parasitics, $unloaded of them driving nothing, and $partial partly annotated"
}

# Setup and hold
foreach {check kind} {setup max hold min} {
  set slack [sta::worst_slack -$kind]
  if {$slack eq "" || abs($slack) > 1e20} {
    fail "no constrained $check path"
    continue
  }
  set slack_ps [format %.1f $slack]
  report_checks -path_delay $kind -group_path_count 3 -fields {slew cap fanout} -digits 1
  if {$slack < 0} {
    fail "worst $check slack $slack_ps ps"
  } else {
    puts "timing: ok   $label: worst $check slack $slack_ps ps"
  }
}

if {$failures > 0} {
  puts "timing: FAIL $label, $failures faults"
  exit 1
}
puts "timing: PASS $label"
exit 0
