# Clock tree helpers

# Take the macros' clock pins off their net, so that the tree builder puts
# them on no tree of their own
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
      lappend detached [list $iterm [clock_source $iterm]]
      $iterm disconnect
    }
  }
  log_step "tree: [llength $detached] macro clock pins taken off the clock net"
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

# Hang each detached macro clock pin on a buffer of its own beside it, fed
# where the nearest leaf buffer of the register tree is fed, so that the
# macro is clocked with the registers and loads no leaf net
proc hang_macro_clocks {detached} {
  set block [ord::get_db_block]
  set leaves {}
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
    if {$path eq "" || [lindex $path 1] % 2 != 0 || [[[$driver getInst] findITerm A] getNet] eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list [$driver getInst] [lindex $path 0] $x $y]
  }

  set index 0
  foreach item $detached {
    lassign $item iterm source
    set pin_box [$iterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf leaf_buffer leaf_source x y
      if {$leaf_source ne $source} {
        continue
      }
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf_buffer
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "tree: no ungated leaf of $source for [[$iterm getInst] getName]"
    }

    # Copy the leaf buffer next to the macro pin
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    incr index
    log_step [format "tree: %s clocked by a copy of %s, %.1f um away" $name [$best getName] [ord::dbu_to_microns $best_distance]]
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
    set internal ""
    set channel [open [file rootname [block_view $level ss]]_clock.txt]
    foreach line [split [read $channel] \n] {
      if {[lindex $line 0] eq $clock} {
        set internal [lindex $line 3]
      }
    }
    close $channel
    if {$internal eq ""} {
      error "tree: the clock file of $level has no line for $clock"
    }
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
