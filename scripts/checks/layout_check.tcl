# Utilization, channels and routing layers of a layout

# Settings come from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "layout: FAIL setting $name is not given"
  exit 1
}

set level [setting LAYOUT_LEVEL]
set def_file [setting LAYOUT_DEF]
set lef_files [setting LAYOUT_LEFS]
set top_layer [setting LAYOUT_TOP_LAYER]
set utilization_limit [setting LAYOUT_UTILIZATION none]
set utilization_band [setting LAYOUT_UTILIZATION_BAND 1.0]
set channel_limit [setting LAYOUT_CHANNEL none]

set failures 0
proc fail {text} {
  incr ::failures
  puts "layout: FAIL $text"
}
proc ok {text} {
  puts "layout: ok   $text"
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Read the layout
foreach file [concat $lef_files [list $def_file]] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "layout: FAIL input $file is missing or empty"
    puts "layout: FAIL $level, check could not run"
    exit 1
  }
}
foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "layout: FAIL $def_file gave no design"
  exit 1
}
puts "layout: $level from $def_file, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Utilization of cells, taps and macros over the core, without fill and
# decap, held from one point under the specification's figure up to it
set core [$block getCoreArea]
set core_um2 [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_um2 <= 0} {
  fail "no core area, the layout has no rows"
} elseif {$utilization_limit ne "none"} {
  set counted_um2 0.0
  set counted 0
  set left_out 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      incr left_out
      continue
    }
    set counted_um2 [expr {$counted_um2 + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr counted
  }
  set utilization [expr {100.0 * $counted_um2 / $core_um2}]
  set text [format "utilization %.2f%%, %d instances of %.1f um2 over a core of %.1f um2 (%d fill and decap left out)" \
    $utilization $counted $counted_um2 $core_um2 $left_out]
  set utilization_floor [expr {$utilization_limit - $utilization_band}]
  if {$utilization > $utilization_limit} {
    fail "$text, over the limit of $utilization_limit%"
  } elseif {$utilization < $utilization_floor} {
    fail "$text, under the floor of $utilization_floor%"
  } else {
    ok "$text, within $utilization_floor to $utilization_limit%"
  }
}

# Channels between neighbouring partitions
if {$channel_limit ne "none"} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {dmp_lane dmp_exchange}} {
      lappend partitions $inst
    }
  }
  if {[llength $partitions] < 2} {
    fail "[llength $partitions] partitions found, no channel to measure"
  }
  set pairs 0
  foreach first $partitions {
    foreach second $partitions {
      if {[string compare [$first getName] [$second getName]] >= 0} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
      set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]

      # Facing sides only, with the strip between them clear of other partitions
      if {$gap_x >= 0 && $gap_y < 0} {
        set gap $gap_x
        set strip [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
          [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
      } elseif {$gap_y >= 0 && $gap_x < 0} {
        set gap $gap_y
        set strip [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
          [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
      } else {
        continue
      }
      lassign $strip x0 y0 x1 y1
      set blocked 0
      foreach other $partitions {
        set c [$other getBBox]
        if {$other ne $first && $other ne $second && [$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      incr pairs
      set text [format "channel %.3f um between %s and %s" [um $gap] [$first getName] [$second getName]]
      if {[um $gap] <= $channel_limit} {
        ok "$text, limit $channel_limit um"
      } else {
        fail "$text, over the limit of $channel_limit um"
      }
    }
  }
  if {[llength $partitions] >= 2 && $pairs == 0} {
    fail "no two partitions face each other"
  }
}

# Routing layers of signal and clock nets: wires, vias and pins
set levels [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set levels [$layer getName] [$layer getRoutingLevel]
  }
}
if {![dict exists $levels $top_layer]} {
  fail "top layer $top_layer is not a routing layer of the technology"
  set top_level 0
} else {
  set top_level [dict get $levels $top_layer]
}

# Highest routing layer of a wire, counting a via by its upper layer. One
# decoder serves every wire, because deleting decoders crashed the session.
set decoder [odb::dbWireDecoder]
proc wire_level {wire levels} {
  set decoder $::decoder
  $decoder begin $wire
  set highest 0
  set count 0
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      set layer [$decoder getLayer]
    }
    incr count
    if {$layer ne "NULL" && [dict exists $levels [$layer getName]]} {
      set highest [expr {max($highest, [dict get $levels [$layer getName]])}]
    }
  }
  return [list $highest $count]
}

set wired_nets 0
set shapes 0
set over {}
set used [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  set net_top 0
  if {$wire ne "NULL"} {
    incr wired_nets
    lassign [wire_level $wire $levels] wire_top count
    incr shapes $count
    set net_top [expr {max($net_top, $wire_top)}]
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr shapes
      if {[$box getTechLayer] ne "NULL" && [dict exists $levels [[$box getTechLayer] getName]]} {
        set net_top [expr {max($net_top, [dict get $levels [[$box getTechLayer] getName]])}]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set name [[$box getTechLayer] getName]
        if {[dict exists $levels $name]} {
          set net_top [expr {max($net_top, [dict get $levels $name])}]
        }
      }
    }
  }
  if {$net_top > 0} {
    dict incr used $net_top
  }
  if {$net_top > $top_level} {
    lappend over [$net getName]
  }
}
set layer_names [dict create]
dict for {name index} $levels {
  dict set layer_names $index $name
}
set spread {}
foreach index [lsort -integer [dict keys $used]] {
  lappend spread "[dict get $used $index] on [dict get $layer_names $index]"
}
puts "layout: highest layer of each signal and clock net: [join $spread {, }]"
if {[llength $over] > 0} {
  fail "[llength $over] signal or clock nets reach above $top_layer, such as [lrange $over 0 4]"
} else {
  ok "no signal or clock net above $top_layer"
}
if {$wired_nets == 0} {
  fail "no routed signal wires in $def_file, so the layers of the wiring are unchecked (pins only)"
} else {
  ok "$wired_nets routed nets, $shapes wire elements"
}

if {$failures > 0} {
  puts "layout: FAIL $level, $failures faults"
  exit 1
}
puts "layout: PASS $level"
exit 0
