# Lane metal ECO: an a priori LLR of -16 is read as -15

source [file normalize [file dirname [info script]]/../flow/common/setup.tcl]
source $flow_dir/common/route.tcl

# Start from the routed layout of the release
read_physical_views
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]

# Set the routing layers again, since a DEF does not carry them
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
add_block_hold_margin
source $platform_dir/setRC.tcl
extract_and_report eco_start

# Net of a pin, or an error naming the pin
proc pin_net {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: instance $inst_name not found"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return $net
}

# Spare clusters whose cells for one LLR are all still on their ties
proc free_clusters {cells} {
  set clusters {}
  foreach inst [$::block getInsts] {
    if {![regexp {^(spare_\d+)_tie_low$} [$inst getName] -> prefix]} {
      continue
    }
    set free 1
    foreach cell $cells {
      set spare [$::block findInst ${prefix}_$cell]
      if {$spare eq "NULL"} {
        set free 0
        break
      }
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] && ![string match ${prefix}_* [[$iterm getNet] getName]]} {
          set free 0
        }
      }
    }
    if {$free} {
      lappend clusters $prefix
    }
  }
  return $clusters
}

# Move a net's loads to another net, leaving scan inputs and the given pins
proc move_loads {from to keep} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" || $iterm in $keep} {
      continue
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  return $moved
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# LLRs of the four engines: flops of bits 0 to 4 of each
set llr_flops {}
for {set sample 0} {$sample < 4} {incr sample} {
  for {set bit 0} {$bit < 3} {incr bit} {
    set first [expr {15 * $sample + 5 * $bit}]
    set flops {}
    for {set index 0} {$index < 5} {incr index} {
      lappend flops "apriori_word\[[expr {$first + $index}]\]\$_DFF_P_"
    }
    lappend llr_flops [list "apriori_${sample}_$bit" $flops]
  }
}

# Pair each LLR with the nearest free cluster, nearest pairs first. The
# flops give QN, so the patch works on inverted bits: the new QN of bit 0 is
# qn0 & (qn4 | ~(qn3 & qn2 & qn1)).
set cells {nand2_0 inv_0 nand2_1 oa21}
set clusters [free_clusters $cells]
if {[llength $clusters] < [llength $llr_flops]} {
  error "eco: [llength $clusters] free clusters for [llength $llr_flops] LLRs"
}
set pairs {}
foreach llr $llr_flops {
  lassign $llr name flops
  set flop [$block findInst [lindex $flops 0]]
  lassign [$flop getLocation] x y
  foreach prefix $clusters {
    lassign [[$block findInst ${prefix}_oa21] getLocation] cx cy
    lappend pairs [list [expr {abs($cx - $x) + abs($cy - $y)}] $name $prefix]
  }
}
set assigned [dict create]
set used {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance name prefix
  if {[dict exists $assigned $name] || $prefix in $used} {
    continue
  }
  dict set assigned $name $prefix
  lappend used $prefix
  log_step "eco: $name on $prefix, [format %.1f [ord::dbu_to_microns $distance]] um away"
}

# Wire each patch from the cluster's spares
set touched {}
foreach llr $llr_flops {
  lassign $llr name flops
  set prefix [dict get $assigned $name]
  set qn {}
  foreach flop $flops {
    lappend qn [pin_net $flop QN]
  }
  lassign $qn qn0 qn1 qn2 qn3 qn4
  set high_and [odb::dbNet_create $block eco_${name}_nand]
  set high_pair [odb::dbNet_create $block eco_${name}_and]
  set not_minus16 [odb::dbNet_create $block eco_${name}_keep]
  set bit0 [odb::dbNet_create $block eco_${name}_bit0]

  set nand_high [$block findInst ${prefix}_nand2_0]
  set inverter [$block findInst ${prefix}_inv_0]
  set nand_all [$block findInst ${prefix}_nand2_1]
  set or_and [$block findInst ${prefix}_oa21]
  foreach inst [list $nand_high $inverter $nand_all $or_and] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend touched [$iterm getNet]
      }
    }
  }

  # ~(qn3 & qn2), then qn3 & qn2, then ~(qn3 & qn2 & qn1)
  join_pin $nand_high A $qn3
  join_pin $nand_high B $qn2
  join_pin $nand_high Y $high_and
  join_pin $inverter A $high_and
  join_pin $inverter Y $high_pair
  join_pin $nand_all A $high_pair
  join_pin $nand_all B $qn1
  join_pin $nand_all Y $not_minus16

  # (qn4 | ~(qn3 & qn2 & qn1)) & qn0 drives every logic load of bit 0
  join_pin $or_and A1 $qn4
  join_pin $or_and A2 $not_minus16
  join_pin $or_and B $qn0
  join_pin $or_and Y $bit0
  set moved [move_loads $qn0 $bit0 [list [$or_and findITerm B]]]
  if {$moved == 0} {
    error "eco: bit 0 of $name has no logic load"
  }
  log_step "eco: $name patched, $moved loads of bit 0 moved"
  lappend touched $qn0 $qn1 $qn2 $qn3 $qn4 $high_and $high_pair $not_minus16 $bit0
}
set touched [lsort -unique $touched]

# Route the touched nets again, the rest where they are
global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/reports/eco_drc.rpt -verbose 1
for {set round 1} {$round <= 3 && [reroute_violations $out_dir/reports/eco_drc.rpt] > 0} {incr round} {
  log_step "eco: round $round of routing again where violations were left"
}
set antennas [check_antennas -report_file $out_dir/reports/antenna.rpt]
log_step "eco: [llength $touched] nets routed again, $antennas antenna violations"

extract_and_report finish
save_stage finish
