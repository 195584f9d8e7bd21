# Scan insertion by odb

# Scan twin of a plain flop master, or empty when it has none
proc scan_master_name {name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL)$} $name -> edge drive vt]} {
    return "SDF${edge}x${drive}_ASAP7_75t_$vt"
  }
  return ""
}

proc is_scan_master {name} {
  return [regexp {^SDF[HL]x[1-4]_ASAP7_75t_} $name]
}

# Swap every plain flop for its scan twin and tie its enable to scan_en
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set refused {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* $name]} {
      continue
    }
    if {[is_scan_master $name]} {
      continue
    }
    set twin [scan_master_name $name]
    if {$twin eq ""} {
      lappend refused "[$inst getName] ($name)"
      continue
    }
    set new_master [$db findMaster $twin]
    if {$new_master eq "NULL"} {
      error "scan master $twin is not loaded"
    }

    # Rebuild the instance under its own name, on its own nets
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $new_master $inst_name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }
  log_step "scan: $swapped flops swapped to scan flops"
  if {[llength $refused] > 0} {
    error "scan: [llength $refused] registers have no scan twin, such as [lrange $refused 0 4]"
  }
  return $swapped
}

# Driver of a net, as an iterm or a bterm
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Clock port that reaches a clock pin through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Order cells along a serpentine of horizontal bands
proc serpentine_order {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set key [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  # lsort is stable, so the second sort keeps the order within a band
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  set order {}
  foreach item $sorted {
    lappend order [lindex $item 2]
  }
  return $order
}

# Remove cells left driving nothing, such as the tie cells behind unstitched scan outputs
proc remove_dangling_drivers {net} {
  set driver [net_driver $net]
  if {$driver eq "" || [string match *dbBTerm* $driver]} {
    return
  }
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dangling_drivers $input
  }
}

# Order flops leaf net by leaf net, the leaves along a serpentine of their
# centers and the flops of each leaf by nearest neighbour. Links inside one
# leaf share the whole clock path, so they need no hold buffer, where links
# between leaves meet the derate on both branches.
proc leaf_order {insts band_height} {
  set leaves [dict create]
  foreach inst $insts {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    set band [expr {int($sum_y / $count / $band_height)}]
    set center [expr {round($sum_x / $count)}]
    lappend keyed [list $band [expr {($band % 2) ? -$center : $center}] $members]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  set order {}
  set last_x ""
  foreach item $keyed {
    set left [lindex $item 2]
    while {[llength $left] > 0} {
      set best 0
      if {$last_x ne ""} {
        set best_distance ""
        for {set index 0} {$index < [llength $left]} {incr index} {
          lassign [[lindex $left $index] getLocation] x y
          set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      lassign [$inst getLocation] last_x last_y
    }
  }
  return $order
}

# Remove buffers left driving nothing by a new stitch, back to the first
# cell that still has a load
proc remove_unloaded_buffers {net} {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [net_driver $net]
  if {$driver eq "" || [string match *dbBTerm* $driver]} {
    return
  }
  set inst [$driver getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    return
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    remove_unloaded_buffers $input
  }
}

# Buffer that drives a scan output from an earlier stitch, or empty. Repair
# may have renamed or resized it.
proc scan_out_buffer {scan_out} {
  set net [[[ord::get_db_block] findBTerm $scan_out] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [net_driver $net]
  if {$driver eq "" || [string match *dbBTerm* $driver]} {
    return ""
  }
  set inst [$driver getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]] || [llength [$net getITerms]] != 1} {
    return ""
  }
  return $inst
}

# Stitch chains per clock domain, in the order of location or, once the tree
# stands, of leaf nets. Stitching again keeps each chain's output buffer.
proc stitch_scan_chains {chains first_stage_pattern report {order_by location}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Group scan flops by clock domain
  set domains [dict create]
  set unclocked {}
  foreach inst [$block getInsts] {
    if {![is_scan_master [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
      lappend unclocked [$inst getName]
      continue
    }
    dict lappend domains $source $inst
  }
  if {[llength $unclocked] > 0} {
    error "scan: [llength $unclocked] flops with no traceable clock, such as [lrange $unclocked 0 4]"
  }

  # Chains of each domain
  set chain_domains [dict create]
  foreach chain $chains {
    dict lappend chain_domains [lindex $chain 0] $chain
  }
  foreach domain [dict keys $domains] {
    if {![dict exists $chain_domains $domain]} {
      error "scan: clock $domain has [llength [dict get $domains $domain]] flops and no chain"
    }
  }

  set file [open $report w]
  set old_nets {}
  set leaf_links 0
  set links 0
  dict for {domain domain_chains} $chain_domains {
    if {![dict exists $domains $domain]} {
      error "scan: no flops in clock domain $domain"
    }
    if {$order_by eq "leaf"} {
      set order [leaf_order [dict get $domains $domain] [expr {20 * $units}]]
    } else {
      set order [serpentine_order [dict get $domains $domain] [expr {10 * $units}]]
    }
    set count [llength $order]
    set chain_count [llength $domain_chains]

    for {set index 0} {$index < $chain_count} {incr index} {
      lassign [lindex $domain_chains $index] clock scan_in scan_out
      set first [expr {$index * $count / $chain_count}]
      set last [expr {($index + 1) * $count / $chain_count - 1}]
      set members [lrange $order $first $last]

      # Never end a chain on a synchronizer's first stage
      set tail [expr {[llength $members] - 1}]
      if {[string match $first_stage_pattern [[lindex $members $tail] getName]]} {
        for {set other [expr {$tail - 1}]} {$other >= 0} {incr other -1} {
          if {![string match $first_stage_pattern [[lindex $members $other] getName]]} {
            set swap [lindex $members $other]
            lset members $other [lindex $members $tail]
            lset members $tail $swap
            break
          }
        }
      }

      # Link scan input, flops and scan output
      set net [[$block findBTerm $scan_in] getNet]
      set previous_leaf ""
      foreach inst $members {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          lappend old_nets [$si getNet]
          $si disconnect
        }
        $si connect $net
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous_leaf ne ""} {
          incr links
          if {$leaf eq $previous_leaf} {
            incr leaf_links
          }
        }
        set previous_leaf $leaf
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
          [$inst findITerm QN] connect $net
        }
      }

      # Drive the scan output through a buffer of its own, since the last
      # flop's output also feeds logic
      set buffer_name scan_out_buffer_[regsub -all {\D} $scan_out ""]
      set buffer [scan_out_buffer $scan_out]
      if {$buffer eq ""} {
        set out_bterm [$block findBTerm $scan_out]
        set old_net [$out_bterm getNet]
        $out_bterm disconnect
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] $buffer_name]
        set port_net [odb::dbNet_create $block ${buffer_name}_out]
        [$buffer findITerm Y] connect $port_net
        $out_bterm connect $port_net
        if {$old_net ne "NULL"} {
          remove_dangling_drivers $old_net
        }
        [$buffer findITerm A] connect $net
      } else {
        set old_net [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        if {$old_net ne "NULL" && $old_net ne $net} {
          remove_unloaded_buffers $old_net
        }
      }
      $buffer setLocation {*}[[lindex $members end] getLocation]
      $buffer setPlacementStatus PLACED
      puts $file "$scan_in $scan_out $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
      log_step "scan: chain $scan_in -> $scan_out on $clock, [llength $members] flops"
    }
  }
  close $file
  foreach net [lsort -unique $old_nets] {
    remove_unloaded_buffers $net
  }
  log_step "scan: stitched by $order_by, $leaf_links of $links links inside one clock leaf"
}
