# Clock tree helpers

# Gate that drives a macro clock pin alone, or empty where the pin's net has
# another driver or another load
proc macro_clock_gate {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    return ""
  }
  set driver [net_driver $net]
  if {$driver eq "" || [string match *dbBTerm* $driver]} {
    return ""
  }
  set gate [$driver getInst]
  if {![string match $::macro_gate_pattern [[$gate getMaster] getName]] || [[$driver getMTerm] getName] ne "GCLK"} {
    return ""
  }
  return $gate
}

# Stop where a macro clock pin is not driven by its own gate, or where that
# gate is clocked from no port
proc check_macro_gates {masters pins} {
  set faults {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      incr count
      set name "[$inst getName]/$pin"
      set gate [macro_clock_gate $iterm]
      if {$gate eq ""} {
        lappend faults "$name is not driven by a gate of its own"
      } elseif {[clock_source [$gate findITerm CLK]] eq ""} {
        lappend faults "$name is driven by [$gate getName], which no clock port reaches"
      }
    }
  }
  foreach fault $faults {
    log_step "macro gates: FAIL $fault"
  }
  if {[llength $faults] > 0} {
    error "macro gates: [llength $faults] of $count macro clock pins fail"
  }
  log_step "macro gates: each of $count macro clock pins is driven by its own gate"
}

# Take each macro gate's clock pin off its net, so that the tree builder
# treats the gate as no sink and leaves the net from the gate to the macro alone
proc detach_macro_clocks {masters pins} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set gate [macro_clock_gate $iterm]
      if {$gate eq ""} {
        error "tree: [$inst getName]/$pin is not driven by a gate of its own"
      }
      set gate_clock [$gate findITerm CLK]
      lappend detached [list $gate_clock [clock_source $gate_clock] $iterm]
      $gate_clock disconnect
    }
  }
  log_step "tree: [llength $detached] macro gate clock pins taken off the clock net"
  return $detached
}

# Port behind a leaf net and its count of inverters, through buffers and
# inverters only, or empty where a clock gate or other logic lies between
proc plain_clock_path {net} {
  set inverters 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [list [$driver getName] $inverters]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inverters
    } elseif {![regexp {^(BUF|CKBUF|HB)} $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Hang each detached macro gate one level above the leaves of the register
# tree, on the input of the nearest buffer that feeds a leaf buffer, and move
# it beside its macro's clock pin. The gate's own delay then stands in for
# the leaf level, so the macro clock arrives no later than the registers'.
proc hang_macro_clocks {detached} {
  set block [ord::get_db_block]
  set feeds {}
  set seen [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      continue
    }
    set path [plain_clock_path $net]
    if {$path eq "" || [lindex $path 1] % 2 != 0} {
      continue
    }
    set leaf_input [[[$driver getInst] findITerm A] getNet]
    if {$leaf_input eq "NULL"} {
      continue
    }
    set upper [net_driver $leaf_input]
    if {$upper eq "" || [string match *dbBTerm* $upper] || ![regexp {^(BUF|CKBUF)} [[[$upper getInst] getMaster] getName]]} {
      continue
    }
    set upper_input [[[$upper getInst] findITerm A] getNet]
    if {$upper_input eq "NULL" || [dict exists $seen upper:[[$upper getInst] getName]]} {
      continue
    }
    dict set seen upper:[[$upper getInst] getName] 1
    lassign [[$upper getInst] getLocation] x y
    lappend feeds [list [$upper getInst] $upper_input [lindex $path 0] $x $y]
  }

  foreach item $detached {
    lassign $item gate_clock source iterm
    set pin_box [$iterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach feed $feeds {
      lassign $feed feed_buffer feed_net feed_source x y
      if {$feed_source ne $source} {
        continue
      }
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $feed
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "tree: no buffer above an ungated leaf of $source for [[$iterm getInst] getName]"
    }

    # Feed the gate where that buffer is fed, and move it next to the macro pin
    lassign $best feed_buffer feed_net
    set gate [$gate_clock getInst]
    $gate_clock connect $feed_net
    $gate setLocation $px $py
    $gate setPlacementStatus PLACED
    log_step [format "tree: %s/%s gated by %s, fed beside %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$gate getName] [$feed_buffer getName] [ord::dbu_to_microns $best_distance]]
  }
  global_connect
}

# Mean late arrival over a list of clock pins
proc mean_arrival {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Move the leaf buffer of a partition's clock pin up the tree, one level at a
# time, while the partition's registers are later than the target by more
# than the tolerance and by more than half the level that the move skips.
# The buffer that the move bypasses goes once it drives nothing.
proc advance_block_clock {inst clock internal target tolerance} {
  set iterm [$inst findITerm $clock]
  set pin [get_pins [$inst getName]/$clock]
  set levels 0
  while {$levels < 4} {
    set late [expr {[get_property $pin arrival_max_rise] + $internal - $target}]
    set leaf_net [$iterm getNet]
    set leaf [net_driver $leaf_net]
    if {$leaf eq "" || [string match *dbBTerm* $leaf] || [llength [$leaf_net getITerms]] != 2} {
      break
    }
    set leaf_input [[[$leaf getInst] findITerm A] getNet]
    set upper [net_driver $leaf_input]
    if {$upper eq "" || [string match *dbBTerm* $upper] || ![string match BUF* [[[$upper getInst] getMaster] getName]]} {
      break
    }
    set upper_name [[$upper getInst] getName]
    set skipped [expr {[get_property [get_pins $upper_name/Y] arrival_max_rise] - [get_property [get_pins $upper_name/A] arrival_max_rise]}]
    if {$late <= max($tolerance, $skipped / 2)} {
      break
    }
    set upper_input [[[$upper getInst] findITerm A] getNet]
    set leaf_pin [[$leaf getInst] findITerm A]
    $leaf_pin disconnect
    $leaf_pin connect $upper_input
    if {[llength [$leaf_input getITerms]] == 1} {
      odb::dbInst_destroy [$upper getInst]
      odb::dbNet_destroy $leaf_input
    }
    estimate_parasitics -placement
    incr levels
  }
  return $levels
}

# Put a buffer of a clock between a partition's clock pin and its net
proc insert_clock_buffer {inst clock cell location name} {
  set pin [get_pins [$inst getName]/$clock]
  set new [insert_buffer -buffer_cell $cell -load_pins $pin -location $location -buffer_name $name -net_name clknet_$name]
  [[$new findITerm Y] getNet] setSigType CLOCK
  estimate_parasitics -placement
  return [$new getName]
}

# Take such a buffer out again and rejoin the pin to the buffer's input net
proc remove_clock_buffer {inst clock name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  set feed [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set block_pin [$inst findITerm $clock]
  $block_pin disconnect
  $block_pin connect $feed
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

# Bring each partition's clock pin to the mean arrival at the top's own
# registers: the mean arrival at the partition's registers, from its
# abstract's clock file, must come within the tolerance of the top's, or as
# close as a buffer can bring it. A late partition's leaf moves up the tree, and an early
# one gets buffers, each of the size that leaves the smallest gap. The tree builder balances a partition by its latest
# register, which left the partitions' means 40 to 50 ps ahead of the top's.
proc balance_block_clocks {clock buffers tolerance max_buffers} {
  set block [ord::get_db_block]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks $inst
    }
  }
  set top_pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {$owner ni [lmap inst $blocks {$inst getName}]} {
      lappend top_pins $pin
    }
  }
  set target [mean_arrival $top_pins]
  log_step [format "tree: %s reaches the top's %d registers at %.1f ps on average" $clock [llength $top_pins] $target]

  set index 0
  foreach inst $blocks {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set level [string range $master [string length dmp_] end]
    set internal [block_clock_internal $level $clock]
    set pin [get_pins $name/$clock]
    set advanced [advance_block_clock $inst $clock $internal $target $tolerance]
    set pin_box [[$inst findITerm $clock] getBBox]
    set location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]]
    set added 0
    set mean [expr {[get_property $pin arrival_max_rise] + $internal}]
    while {$target - $mean >= $tolerance && $added < $max_buffers} {

      # Try each delay cell and keep the one that leaves the smallest gap
      set best ""
      set best_gap [expr {abs($target - $mean)}]
      foreach cell $buffers {
        set trial [insert_clock_buffer $inst $clock $cell $location clkbal_${index}_]
        set gap [expr {abs($target - [get_property $pin arrival_max_rise] - $internal)}]
        remove_clock_buffer $inst $clock $trial
        if {$gap < $best_gap} {
          set best $cell
          set best_gap $gap
        }
      }
      if {$best eq ""} {
        break
      }
      insert_clock_buffer $inst $clock $best $location clkbal_${index}_
      set mean [expr {[get_property $pin arrival_max_rise] + $internal}]
      incr added
    }
    log_step [format "tree: %s moves up %d levels and gets %d delay buffers, its registers %.1f ps on average against %.1f" \
      $name $advanced $added $mean $target]
    incr index
  }
}

# Build the tree, rebuild the constraints on it, and repair setup, then hold
proc build_clock_tree {macro_masters macro_clock_pins} {
  set_wire_rc -clock -layer $::clock_wire_layer
  set detached [detach_macro_clocks $macro_masters $macro_clock_pins]

  set options [list -root_buf $::clock_root_buffer -buf_list $::clock_buffers -sink_clustering_size $::clock_cluster_size]
  if {[info exists ::env(PNR_TREE_OPTIONS)]} {
    lappend options {*}$::env(PNR_TREE_OPTIONS)
  }
  log_step "tree: clock_tree_synthesis $options"
  clock_tree_synthesis {*}$options
  hang_macro_clocks $detached
  check_macro_gates $macro_masters $macro_clock_pins

  # Stitch the chains again leaf by leaf, which spares most shift paths a hold buffer
  if {$::scan_leaf_order} {
    stitch_scan_chains $::scan_chains $::first_stage_pattern $::out_dir/reports/scan_chains.txt leaf
  }

  # Budgets count from the tree's mean arrival, so the constraints are read anew
  detailed_placement
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(PNR_SDC)
  set_propagated_clock [all_clocks]
  add_block_hold_margin
  add_partition_budgets
  if {[info exists ::block_clock_balance]} {
    balance_block_clocks {*}$::block_clock_balance
    detailed_placement
    estimate_parasitics -placement
  }
  report_clock_skew -digits 1
  report_stage tree

  repair_timing -setup -setup_margin $::setup_margin
  repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent
  detailed_placement
  check_placement -verbose
}
