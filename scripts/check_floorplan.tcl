# Floorplan check of a placed level
#
#   openroad -no_init -exit scripts/check_floorplan.tcl
# with CHECK_LEVEL, CHECK_DEF and CHECK_LEFS (technology LEF first) set, and
# CHECK_CHAINS naming the flow's scan chain report where one exists.

set level $::env(CHECK_LEVEL)
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/$level/settings.tcl
source $flow_dir/common/procs.tcl

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
puts "check: $level from [file tail $::env(CHECK_DEF)]"

set failures 0
proc fail {text} {
  incr ::failures
  puts "check: FAIL $text"
}
proc pass {text} {
  puts "check: ok   $text"
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Die and core against the settings
set die [$block getDieArea]
set die_um [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set die_ok 1
foreach got $die_um want $die_area {
  if {abs($got - $want) > 0.001} {
    set die_ok 0
  }
}
if {$die_ok} {
  pass "die $die_um"
} else {
  fail "die $die_um, settings give $die_area"
}

# Utilization of cells, taps and macros over the core, fillers left out
lassign $core_area core_x0 core_y0 core_x1 core_y1
set core_um2 [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set cell_um2 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_um2 [expr {$cell_um2 + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * $cell_um2 / $core_um2}]
if {$utilization <= $utilization_limit} {
  pass [format "utilization %.1f%% (limit %s%%)" $utilization $utilization_limit]
} else {
  fail [format "utilization %.1f%% over the limit of %s%%" $utilization $utilization_limit]
}
if {$unplaced == 0} {
  pass "every instance placed"
} else {
  fail "$unplaced instances unplaced"
}

# Keep-outs: no standard cell over a macro or partition
set hard {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend hard $inst
  }
}
set overlaps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $hard {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] && [$box xMax] > [$mbox xMin] && [$box yMin] < [$mbox yMax] && [$box yMax] > [$mbox yMin]} {
      incr overlaps
      if {$overlaps <= 3} {
        fail "[$inst getName] overlaps [$macro getName]"
      }
    }
  }
}
if {$overlaps == 0} {
  pass "no cell over a macro or partition"
} elseif {$overlaps > 3} {
  fail "$overlaps cells over macros or partitions in all"
}

# Macro orientation and the edge that holds their pins
foreach rule $macro_rules {
  lassign $rule master pattern orient pin_edge
  set found 0
  foreach inst $hard {
    if {[[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]]} {
      continue
    }
    incr found
    set edge [macro_pin_edge $inst]
    if {[$inst getOrient] eq $orient && $edge eq $pin_edge} {
      pass "[$inst getName] $orient, pins on its $edge edge"
    } else {
      fail "[$inst getName] [$inst getOrient] with pins on its $edge edge, settings give $orient and $pin_edge"
    }
  }
  if {$found == 0} {
    fail "no $master placed as $pattern"
  }
}

# Partitions of the top: positions, the south band and the channels
if {[info exists partitions]} {
  foreach {name master x y orient} $partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "partition $name missing"
      continue
    }
    lassign [$inst getLocation] px py
    if {abs([um $px] - $x) > 0.001 || abs([um $py] - $y) > 0.001 || [$inst getOrient] ne $orient} {
      fail "partition $name at [um $px] [um $py] [$inst getOrient], settings give $x $y $orient"
    } elseif {[um [[$inst getBBox] yMin]] < $south_band_top} {
      fail "partition $name reaches into the south band"
    } else {
      pass "partition $name at $x $y $orient, above the south band"
    }
  }
  set names {}
  foreach {name master x y orient} $partitions {
    lappend names $name
  }
  foreach first $names {
    foreach second $names {
      if {[string compare $first $second] >= 0} {
        continue
      }
      set a [[$block findInst $first] getBBox]
      set b [[$block findInst $second] getBBox]
      set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
      set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
      if {$gap_x > 0 && $gap_y < 0} {
        set gap [um $gap_x]
        set between [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
      } elseif {$gap_y > 0 && $gap_x < 0} {
        set gap [um $gap_y]
        set between [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
      } else {
        continue
      }

      # Judge only neighbours, with no partition between them
      set blocked 0
      foreach other $names {
        set c [[$block findInst $other] getBBox]
        lassign $between x0 y0 x1 y1
        if {$other ni [list $first $second] && [$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      if {$gap <= $max_channel} {
        pass [format "channel %.3f um between %s and %s" $gap $first $second]
      } else {
        fail [format "channel %.3f um between %s and %s over %s um" $gap $first $second $max_channel]
      }
    }
  }
}

# Regions of the top's own cells and the empty south band
proc inside {inst box} {
  lassign $box x0 y0 x1 y1
  set cell [$inst getBBox]
  return [expr {[um [$cell xMin]] >= $x0 - 0.001 && [um [$cell xMax]] <= $x1 + 0.001 \
    && [um [$cell yMin]] >= $y0 - 0.001 && [um [$cell yMax]] <= $y1 + 0.001}]
}
if {[info exists partitions]} {
  foreach {region patterns} [list $lane_channel $channel_registers $sequencer_region $sequencer_cells $north_east_region $north_east_cells $east_region $east_registers] {
    set count 0
    set outside 0
    foreach inst [$block getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          incr count
          if {![inside $inst $region]} {
            incr outside
          }
          break
        }
      }
    }
    if {$count > 0 && $outside == 0} {
      pass "$count cells of [lindex $patterns 0] and the like inside $region"
    } else {
      fail "$outside of $count cells of $patterns outside $region"
    }
  }
  set in_band 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP CORE_SPACER} || [$master isBlock]} {
      continue
    }
    if {[um [[$inst getBBox] yMin]] < $south_band_top - 0.001} {
      incr in_band
    }
  }
  if {$in_band == 0} {
    pass "south band below $south_band_top um free of logic"
  } else {
    fail "$in_band cells in the south band below $south_band_top um"
  }
}

# Pins by side and layer
set layer_index [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  dict set layer_index [$layer getName] [$layer getRoutingLevel]
}
set top_level [dict get $layer_index $max_routing_layer]
set pin_faults 0
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set group ""
  foreach candidate $pin_groups {
    foreach pattern [lindex $candidate 3] {
      if {[string match $pattern $name]} {
        set group $candidate
        break
      }
    }
    if {$group ne ""} {
      break
    }
  }
  if {$group eq ""} {
    incr pin_faults
    fail "pin $name belongs to no pin group"
    continue
  }
  lassign $group edge begin end
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pin_count
      set layer [[$box getTechLayer] getName]
      set cx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set cy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set gaps [dict create left [expr {$cx - [lindex $die_area 0]}] right [expr {[lindex $die_area 2] - $cx}] \
        bottom [expr {$cy - [lindex $die_area 1]}] top [expr {[lindex $die_area 3] - $cy}]]
      set side [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
      set along [expr {$side in {left right} ? $cy : $cx}]
      set layers [expr {$side in {left right} ? $pin_hor_layers : $pin_ver_layers}]
      if {$side ne $edge || $along < $begin || $along > $end} {
        incr pin_faults
        if {$pin_faults <= 10} {
          fail [format "pin %s on the %s edge at %.3f, settings give %s %s-%s" $name $side $along $edge $begin $end]
        }
      } elseif {$layer ni $layers || [dict get $layer_index $layer] > $top_level} {
        incr pin_faults
        if {$pin_faults <= 10} {
          fail "pin $name on $layer, settings give [join $layers {, }] up to $max_routing_layer"
        }
      }
    }
  }
}
if {$pin_faults == 0} {
  pass "$pin_count pins on their sides and layers"
} elseif {$pin_faults > 10} {
  fail "$pin_faults pin faults in all"
}

# Routing layers: the settings against the level's limits, and the wiring
set limits_file [file normalize $flow_dir/../signoff/$level.limits.toml]
set channel [open $limits_file]
set limits [read $channel]
close $channel
if {[regexp {top_layer\s*=\s*"(M\d)"} $limits -> limit_layer] && $limit_layer eq $max_routing_layer} {
  pass "routing up to $max_routing_layer, as the limits give"
} else {
  fail "routing layer $max_routing_layer does not match the limits' top layer"
}
set wire_faults 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr wire_faults
    }
  }
}
if {$wire_faults == 0} {
  pass "no signal wire above $max_routing_layer"
} else {
  fail "$wire_faults signal wire shapes above $max_routing_layer"
}

# Scan chains: trace each from its input to its output through buffers
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
# Next stop after a net: the scan output, or a scan input behind buffers
proc next_on_chain {net scan_out} {
  set queue [list $net]
  for {set index 0} {$index < [llength $queue] && $index < 4096} {incr index} {
    set current [lindex $queue $index]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $scan_out} {
        return [list out]
      }
    }
    foreach load [net_loads $current] {
      if {[[$load getMTerm] getName] eq "SI" && [is_scan_master [[[$load getInst] getMaster] getName]]} {
        return [list si [$load getInst]]
      }
    }
    foreach load [net_loads $current] {
      set inst [$load getInst]
      if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
          }
        }
      }
    }
  }
  return {}
}
proc chain_members {block scan_in scan_out} {
  set members {}
  if {[$block findBTerm $scan_in] eq "NULL" || [$block findBTerm $scan_out] eq "NULL"} {
    return [list $members "without ports"]
  }
  set net [[$block findBTerm $scan_in] getNet]
  while {$net ne "NULL" && [llength $members] < 100000} {
    set next [next_on_chain $net $scan_out]
    if {[lindex $next 0] eq "out"} {
      return [list $members closed]
    }
    if {$next eq ""} {
      return [list $members open]
    }
    set inst [lindex $next 1]
    if {$inst in $members} {
      return [list $members loop]
    }
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  return [list $members open]
}
source $flow_dir/common/scan.tcl
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_master [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[scan_master_name [[$inst getMaster] getName]] ne ""} {
    incr plain_flops
  }
}
if {$plain_flops == 0} {
  pass "$scan_flops scan flops, no plain flop left"
} else {
  fail "$plain_flops flops not swapped to scan flops"
}
set chained 0
foreach chain $scan_chains {
  lassign $chain clock scan_in scan_out
  lassign [chain_members $block $scan_in $scan_out] members state
  set clocks {}
  foreach inst $members {
    set source [clock_source [$inst findITerm CLK]]
    if {$source ni $clocks} {
      lappend clocks $source
    }
  }
  incr chained [llength $members]
  if {$state ne "closed" || [llength $members] == 0} {
    fail "chain $scan_in -> $scan_out is $state after [llength $members] flops"
  } elseif {$clocks ne [list $clock]} {
    fail "chain $scan_in -> $scan_out mixes clocks $clocks"
  } elseif {[string match $first_stage_pattern [[lindex $members end] getName]]} {
    fail "chain $scan_in -> $scan_out ends on the synchronizer stage [[lindex $members end] getName]"
  } else {
    pass "chain $scan_in -> $scan_out, [llength $members] flops on $clock"
  }
}
if {$chained == $scan_flops} {
  pass "every scan flop on a chain, $spare_flops spare flops off the chains"
} else {
  fail "$chained of $scan_flops scan flops on chains, $spare_flops spare flops beside them"
}

# Spare clusters against the mix of the flow
source $flow_dir/common/spares.tcl
set expected [dict create tie_low $spare_tie_low tie_high $spare_tie_high]
foreach {master name tie} $spare_cluster {
  dict set expected $name $master
}
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> cluster name]} {
    dict set clusters $cluster $name [[$inst getMaster] getName]
  }
}
set wrong {}
dict for {cluster cells} $clusters {
  if {[lsort -stride 2 $cells] ne [lsort -stride 2 $expected]} {
    lappend wrong spare_$cluster
  }
}
if {[dict size $clusters] == 0} {
  fail "no spare clusters"
} elseif {[llength $wrong] > 0} {
  fail "[llength $wrong] spare clusters differ from the mix, such as [lrange $wrong 0 2]"
} else {
  pass "[dict size $clusters] spare clusters, each of the [dict size $expected] cells of the mix"
}

# Scan enable through a buffer tree
set enable_port [$block findBTerm scan_en]
set enable_loads [expr {$enable_port eq "NULL" ? -1 : [llength [net_loads [$enable_port getNet]]]}]
if {$enable_loads < 0} {
  fail "no scan_en port"
} elseif {$enable_loads <= 8} {
  pass "scan_en port drives $enable_loads pins"
} else {
  fail "scan_en port drives $enable_loads pins unbuffered"
}

if {$failures > 0} {
  puts "check: $level FAILED, $failures faults"
  exit 1
}
puts "check: $level passed"
exit 0
