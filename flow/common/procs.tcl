# Shared flow procedures

set stage_order {floorplan pdn scan place cts route eco finish}

proc log_step {text} {
  puts "\[flow\] [clock format [clock seconds] -format %H:%M:%S] $text"
}

proc previous_stage {stage} {
  set index [lsearch -exact $::stage_order $stage]
  if {$index < 0} {
    error "unknown stage $stage"
  }
  if {$index == 0} {
    return ""
  }
  return [lindex $::stage_order [expr {$index - 1}]]
}

# Path of a hardened partition's abstract view: lef, ss or ff
proc block_view {block view} {
  set dir [file normalize $::out_dir/../../$block/pnr/abstract]
  if {[info exists ::env(PNR_BLOCK_BUILD)]} {
    set dir [file normalize $::env(PNR_BLOCK_BUILD)/$block/pnr/abstract]
  }
  if {$block eq $::level} {
    set dir $::out_dir/abstract
  }
  if {$view eq "lef"} {
    return $dir/$block.lef
  }
  return $dir/${block}_$view.lib
}

# Write the database and DEF of a finished stage
proc save_stage {stage} {
  write_db $::out_dir/$stage.odb
  write_def $::out_dir/$stage.def
  write_verilog $::out_dir/$stage.v
}

# Instances of a master, ordered by name, optionally filtered by a name pattern
proc find_instances {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Place a list of macros in a row or column from a start point
proc place_macro_row {insts x y dx dy orient} {
  foreach inst $insts {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    log_step "macro [$inst getName] [[$inst getMaster] getName] at [format "%.3f %.3f" $x $y] $orient"
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

# Supply pins of a placed instance on one layer, as {net x0 y0 x1 y1} in DBU
proc supply_pin_boxes {inst layer} {
  set boxes {}
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $layer} {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        lappend boxes [list [$mterm getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $boxes
}

# Place a macro on the horizontal tracks of its pin layer, and shift it east
# by the least amount that puts its signal pins on the vertical tracks above
# them and, where its supply pins stand upright, each under a strap of its
# own net. Straps: {net offset} pairs, all at one pitch,
# in microns. The power grid centres a strap on its offset from the core's
# west edge.
proc place_macro_on_grid {inst x y orient track_layer pin_layer straps strap_pitch} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]

  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $track_layer]] getGridX]
  set track_offset [lindex $tracks 0]
  set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set pin_box [$iterm getBBox]
      break
    }
  }
  set pin_center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set first_shift [expr {(($track_offset - $pin_center) % $track_pitch + $track_pitch) % $track_pitch}]

  # Move it up or down onto the pin layer's own tracks, staying inside the core
  set rows [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridY]
  set row_pitch [expr {[lindex $rows 1] - [lindex $rows 0]}]
  set pin_middle [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set rise [expr {(([lindex $rows 0] - $pin_middle) % $row_pitch + $row_pitch) % $row_pitch}]
  if {[[$inst getBBox] yMax] + $rise > [[$block getCoreArea] yMax]} {
    set rise [expr {$rise - $row_pitch}]
  }
  set y [expr {$y + double($rise) / $units}]

  set core_x0 [[$block getCoreArea] xMin]
  set pitch [expr {round($strap_pitch * $units)}]
  set tolerance [expr {round(0.028 * $units)}]
  set stripes [supply_pin_boxes $inst $pin_layer]

  # An upright macro's pins are reached along their own layer: leave it where it is
  set upright_stripes 0
  foreach stripe $stripes {
    lassign $stripe net x0 y0 x1 y1
    if {$y1 - $y0 > $x1 - $x0} {
      incr upright_stripes
    }
  }
  if {$upright_stripes == 0} {
    set first_shift 0
  }
  for {set shift $first_shift} {$shift < $first_shift + $pitch} {incr shift $track_pitch} {
    set covered [dict create]
    set upright 0
    foreach stripe $stripes {
      lassign $stripe net x0 y0 x1 y1
      if {$y1 - $y0 <= $x1 - $x0} {
        continue
      }
      set upright 1
      set center [expr {($x0 + $x1) / 2 + $shift}]
      set strap_center [expr {$core_x0 + round([dict get $straps $net] * $units)}]
      set offset [expr {(($center - $strap_center) % $pitch + $pitch) % $pitch}]
      if {min($offset, $pitch - $offset) <= $tolerance} {
        dict incr covered $net
      }
    }
    if {!$upright || [dict size $covered] == [dict size $straps]} {
      $inst setLocation [expr {round($x * $units) + $shift}] [expr {round($y * $units)}]
      $inst setPlacementStatus FIRM
      log_step [format "macro %s %s at %.3f %.3f %s, shifted %.3f um onto tracks and straps" [$inst getName] \
        [[$inst getMaster] getName] [expr {$x + double($shift) / $units}] $y $orient [expr {double($shift) / $units}]]
      return
    }
  }
  error "no shift puts [$inst getName] on the tracks and straps"
}

# Put a buffer between each port and the gates, flops or blocks on its net,
# so that every port meets buffers alone
proc buffer_logic_ports {master skip} {
  set block [ord::get_db_block]
  if {![info exists ::port_buffer_index]} {
    set ::port_buffer_index 0
    foreach inst [$block getInsts] {
      if {[regexp {^port_buffer_(\d+)$} [$inst getName] -> index] && $index > $::port_buffer_index} {
        set ::port_buffer_index $index
      }
    }
  }
  set buffer_master [[ord::get_db] findMaster $master]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $skip} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getMaster]
      if {[$cell isBlock] || ![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$cell getName]]} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }
    # The port keeps its net, whose name other tools tie to the port, and
    # the pins inside move to a net of their own
    # Skip names whose instance or net a repair has left behind
    set name port_buffer_[incr ::port_buffer_index]
    while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
      set name port_buffer_[incr ::port_buffer_index]
    }
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set inner_net [odb::dbNet_create $block ${name}_net]
    set pins [$net getITerms]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $inner_net
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner_net
    } else {
      [$buffer findITerm A] connect $inner_net
      [$buffer findITerm Y] connect $net
    }
    $buffer setLocation {*}[[[lindex $pins 0] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    incr count
  }
  log_step "ports: $count buffers between ports and logic"
}

# Ports whose names match any of the patterns
proc match_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Keep a group of ports on one edge stretch
proc pins_on_edge {patterns edge begin end} {
  set names [match_ports $patterns]
  if {[llength $names] == 0} {
    error "no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
  log_step "[llength $names] pins on $edge $begin-$end"
}

# Place every pin group on its edge stretch, on the side's layers
proc place_pin_groups {groups hor_layers ver_layers} {
  foreach group $groups {
    lassign $group edge begin end patterns
    pins_on_edge $patterns $edge $begin $end
  }
  place_pins -hor_layers $hor_layers -ver_layers $ver_layers -min_distance 2 -min_distance_in_tracks
}

# Setup and hold summary for the stage report
proc report_stage {stage} {
  set report $::out_dir/reports/$stage.rpt
  file mkdir [file dirname $report]
  report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report
  report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_design_area >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  set worst [sta::worst_slack_cmd max]
  log_step "$stage worst setup slack [format %.1f [expr {$worst * 1e12}]] ps"
  log_step "$stage figures: [stage_figures]"
}

# One line of figures: setup WNS and TNS at SS, worst hold at FF, cells and utilization
proc stage_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    if {![$master isBlock]} {
      incr cells
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set core_um2 [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  return [format "wns %.1f ps, tns %.1f ps, worst hold %.1f ps, cells %d, utilization %.1f%%" \
    [expr {min($wns, 0.0) * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}] $cells [expr {100.0 * $area / $core_um2}]]
}

# Edge of a macro instance that holds its signal pins: left, right, bottom or top
proc macro_pin_edge {inst} {
  set box [$inst getBBox]
  set counts [dict create left 0 right 0 bottom 0 top 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set rect [$iterm getBBox]
    set gaps [dict create \
      left [expr {[$rect xMin] - [$box xMin]}] right [expr {[$box xMax] - [$rect xMax]}] \
      bottom [expr {[$rect yMin] - [$box yMin]}] top [expr {[$box yMax] - [$rect yMax]}]]
    dict incr counts [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# Partial blockages along the pin edge of macros, which keep room for hold buffers
proc pin_side_bands {insts depth max_density} {
  set bands {}
  foreach inst $insts {
    set box [$inst getBBox]
    lassign [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] x0 y0 x1 y1
    set edge [macro_pin_edge $inst]
    switch $edge {
      left { set region [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
      right { set region [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
      bottom { set region [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
      top { set region [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
    }
    lappend bands [create_blockage -region $region -max_density $max_density]
    log_step "hold buffer room on the $edge of [$inst getName]"
  }
  return $bands
}

# Widen hold uncertainty at the partitions' clock pins, so that the top's
# repair leaves margin on paths into and out of the partitions' timing views
proc add_block_hold_margin {} {
  if {![info exists ::block_hold_uncertainty]} {
    return
  }
  foreach block $::level_blocks {
    foreach inst [find_instances dmp_$block] {
      set_clock_uncertainty -hold $::block_hold_uncertainty [get_pins [$inst getName]/clk]
    }
  }
}

# Mean clock arrival at a hardened partition's registers from its clock pin,
# from the partition's abstract at SS
proc block_clock_internal {level clock} {
  set internal ""
  set channel [open [file rootname [block_view $level ss]]_clock.txt]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq $clock} {
      set internal [lindex $line 3]
    }
  }
  close $channel
  if {$internal eq ""} {
    error "the clock file of $level has no line for $clock"
  }
  return $internal
}

# Hold the top's part of the paths at a partition's pins to the share of the
# period that the partition's constraints leave it. The maximum delay breaks
# each path at the pin, so the top's repair sees its own part alone; sign-off
# times the whole paths and never reads this. Behind the tree the limit counts
# from the mean clock arrival at the partition's registers, as the
# partition's budgets do, and keeps the clock uncertainty as margin.
proc add_partition_budgets {} {
  if {![info exists ::partition_budgets]} {
    return
  }
  set tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  foreach {direction inst patterns share} $::partition_budgets {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins $inst/$pattern]
    }
    if {[llength $pins] == 0} {
      error "partition budget: no pin of $inst matches $patterns"
    }
    set limit [expr {$share * $::env(CORE_PERIOD_PS) / 100.0}]
    if {!$tree} {
      set_max_delay -ignore_clock_latency $limit -$direction $pins
      continue
    }
    set master [[[ord::get_db_block] findInst $inst] getMaster]
    set internal [block_clock_internal [string range [$master getName] [string length dmp_] end] clk]
    if {$direction eq "from"} {
      set arrival [get_property [get_pins $inst/clk] arrival_max_rise]
      set_max_delay [expr {$limit - $arrival - $internal}] -from $pins
    } else {
      set_max_delay [expr {$limit + $internal}] -to $pins
    }
  }
}
