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

# Every driver must be annotated once parasitics are read
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "the parasitic annotation report can't be parsed"
} elseif {$annotated > 0 && $unannotated > 0} {
  fail "$unannotated drivers without parasitics"
} else {
  puts "timing: $label: $unannotated drivers without parasitics"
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
