# Workload power by group

source [file dirname [info script]]/setup.tcl

set period $::env(CORE_PERIOD_PS)
set name $::env(POWER_NAME)
set report_file $::env(POWER_REPORT)

# Load the finished layout at the grade's period
read_db $out_dir/finish.odb
read_spef $out_dir/finish.spef

# The port budgets count from the built tree's mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
log_step "power: $name at $period ps, TT, parasitics $out_dir/finish.spef"

# Read the workload's activity, and fail below 95% of the pins
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
with_output_to_variable annotation { report_activity_annotation }
set pins 0
set unannotated 0
foreach {- origin origin_pins} [regexp -all -inline -line {^\s*(\S+)\s+(\d+)\s*$} $annotation] {
  incr pins $origin_pins
  if {$origin eq "unannotated"} {
    set unannotated $origin_pins
  }
}
if {$pins == 0} {
  error "power: no pin count in the annotation report:\n$annotation"
}
set annotated [expr {$pins - $unannotated}]
set share [expr {100.0 * $annotated / $pins}]
log_step [format "power: %d of %d pins annotated from the workload (%.1f%%)" $annotated $pins $share]
if {$share < 95.0} {
  error [format "power: FAIL only %.1f%% of the pins are annotated, under 95%%" $share]
}

# Take the locked power of each macro instance from the limits file's [power] macro_mw
set locked_mw {}
set limits [open $::env(POWER_LIMITS)]
set limits_text [read $limits]
close $limits
if {[regexp -line {^\s*macro_mw\s*=\s*\{([^\}]*)\}} $limits_text - entries]} {
  foreach {- macro value} [regexp -all -inline {([A-Za-z0-9_]+)\s*=\s*([0-9.]+)} $entries] {
    dict set locked_mw $macro $value
  }
}

# Check that every kit macro of the level has its figure
foreach macro $level_macros {
  if {![dict exists $locked_mw $macro]} {
    error "power: $::env(POWER_LIMITS) gives no macro_mw for $macro"
  }
}
set partition_masters [lmap block $level_blocks { string cat dmp_ $block }]

# Sort every cell into its group and add up its power
set groups {macro register combinational clock_tree clock_gate}
foreach group $groups {
  dict set count $group 0
  dict set power $group {0.0 0.0 0.0 0.0}
}
set partitions {}
set partition_w 0.0
set macros {}
set kinds {}
set scene [sta::cmd_scene]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $partition_masters} {
    lappend partitions [get_full_name $cell] [regsub {^dmp_} $master {}]
    set partition_w [expr {$partition_w + [lindex [sta::instance_power $cell $scene] 3]}]
    continue
  }
  if {$master in $level_macros} {
    set group macro
    lappend macros $cell
  } else {
    if {![dict exists $kinds $master]} {
      set lib_cell [get_lib_cells -quiet -of_objects $cell]
      if {[llength $lib_cell] == 0} {
        dict set kinds $master physical
      } elseif {[get_property $lib_cell is_clock_gate]} {
        dict set kinds $master clock_gate
      } elseif {[get_property $lib_cell is_sequential]} {
        dict set kinds $master register
      } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        dict set kinds $master buffer
      } else {
        dict set kinds $master combinational
      }
    }
    set group [dict get $kinds $master]
    if {$group eq "physical"} {
      continue
    }
    if {$group eq "buffer"} {
      set group combinational
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
          set group clock_tree
        }
      }
    }
  }
  dict incr count $group
  dict set power $group [lmap sum [dict get $power $group] value [sta::instance_power $cell $scene] {
    expr {$sum + $value}
  }]
}

# Check that no macro, partition or cell was missed
foreach macro $level_macros {
  if {[lsearch -exact [lmap cell $macros { get_property $cell ref_name }] $macro] < 0} {
    error "power: no instance of $macro in $name"
  }
}
set block_instances 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr block_instances
  }
}
if {$block_instances != [llength $macros] + [llength $partitions] / 2} {
  error "power: $block_instances block instances in the layout, but [llength $macros] macros and [expr {[llength $partitions] / 2}] partitions found"
}

set groups_w $partition_w
foreach group $groups {
  set groups_w [expr {$groups_w + [lindex [dict get $power $group] 3]}]
}
set design_w [lindex [sta::design_power $scene] 3]
if {abs($groups_w - $design_w) > 1e-3 * $design_w} {
  error [format "power: the groups add up to %.4f mW, but the design draws %.4f mW" [expr {$groups_w * 1e3}] [expr {$design_w * 1e3}]]
}

# Give each group's power in mW, as internal, switching, leakage and total
proc group_mw {group} {
  lmap value [dict get $::power $group] { expr {$value * 1e3} }
}

# Read each macro's enable duty, the share of the window in which the enable is high
set enable_pins {fakeram7_256x34 {ce_in} fakeregfile_128x64 {ren_in wen_in}}
set duties {}
foreach macro $macros {
  set master [get_property $macro ref_name]
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin name] ni [dict get $enable_pins $master]} {
      continue
    }
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "vcd"} {
      error "power: [get_full_name $pin] has no activity from the workload ($origin)"
    }
    lappend duties [get_full_name $pin] $duty
  }
}

# Find the macros' internal power with only their clock pins switching. The
# activity of every other pin is set to zero, so this step comes last.
set macro_clock_mw 0.0
set locked_total 0.0
foreach macro $macros {
  set quiet [get_pins -of_objects $macro -filter "is_clock == 0"]
  if {[llength $quiet] > 0} {
    set_power_activity -pins $quiet -activity 0 -duty 0
  }
  set locked_total [expr {$locked_total + [dict get $locked_mw [get_property $macro ref_name]]}]
}
foreach macro $macros {
  set macro_clock_mw [expr {$macro_clock_mw + 1e3 * [lindex [sta::instance_power $macro $scene] 0]}]
}

# Write the table by group
set table [open $report_file w]
puts $table "# $name at $period ps, TT, activity of $::env(POWER_SCOPE) in the workload run, $annotated of $pins pins annotated"
puts $table "# group | instances | internal_mw | switching_mw | leakage_mw | total_mw"
proc table_row {label instances values} {
  set line [format "%-36s | %6s |" $label $instances]
  foreach value $values {
    append line [expr {$value eq "" ? "          |" : [format " %8.3f |" $value]}]
  }
  puts $::table [string trimright $line " |"]
  log_step "power: $line"
}
set total {0.0 0.0 0.0 0.0}
set labels {macro "macros, the kit's views" register registers combinational combinational
  clock_tree "clock tree" clock_gate "clock gates"}
foreach group $groups {
  set values [group_mw $group]
  if {$group eq "macro" && [llength $level_macros] == 0} {
    continue
  }
  table_row [dict get $labels $group] [dict get $count $group] $values
  if {$group eq "macro" && [llength $macros] > 0} {
    table_row "  on their clock pins" [llength $macros] [list $macro_clock_mw "" "" ""]
    table_row "macros, the locked figure" [llength $macros] [list "" "" "" $locked_total]
  }
  set total [lmap sum $total value $values { expr {$sum + $value} }]
}
lset total 3 [expr {[lindex $total 3] + $locked_total}]
table_row "leakage, within the above" "" [list "" "" [lindex $total 2] ""]
set own_label [expr {[llength $partitions] > 0 ? "total of the top's own cells" : "total"}]
table_row $own_label "" $total

# Add each partition's total from its own report at this period. The switching
# power of the top's nets that partition outputs drive counts in neither.
if {[llength $partitions] > 0} {
  set slice_total [lindex $total 3]
  foreach {instance master} $partitions {
    set part_report $::env(POWER_BLOCK_REPORTS)/$master/power.txt
    if {![file exists $part_report]} {
      error "power: no report $part_report of $master at $period ps; run its power report first"
    }
    set part [open $part_report]
    set part_text [read $part]
    close $part
    if {![regexp -line "^# $master at $period ps" $part_text] ||
        ![regexp -line {^total +\|[^\n]*\| +([0-9.]+)$} $part_text - part_mw]} {
      error "power: $part_report holds no total of $master at $period ps"
    }
    table_row "$instance ($master)" 1 [list "" "" "" $part_mw]
    set slice_total [expr {$slice_total + $part_mw}]
  }
  table_row "total with the partitions" "" [list "" "" "" $slice_total]
  puts $table [format "# not counted: %.3f mW on the top's nets driven by the partitions" [expr {$partition_w * 1e3}]]
  log_step [format "power: not counted, %.3f mW on the top's nets driven by the partitions" [expr {$partition_w * 1e3}]]
}

# List the enable duties
foreach {pin duty} $duties {
  puts $table [format "# duty %s %.3f" $pin $duty]
  log_step [format "power: duty of %s %.1f%%" $pin [expr {100.0 * $duty}]]
}
close $table
log_step "power: table in $report_file"
