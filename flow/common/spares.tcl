# Spare cells

# One cluster: master, name and the tie of its inputs. The flop's clock joins
# the level's clock, so that the tree builder takes it as a sink and a fix
# that uses it changes no clock wiring.
set spare_cluster {
  NAND2xp5_ASAP7_75t_L  nand2_0 low
  NAND2xp5_ASAP7_75t_L  nand2_1 low
  NOR2xp33_ASAP7_75t_L  nor2_0  high
  NOR2xp33_ASAP7_75t_L  nor2_1  high
  INVx2_ASAP7_75t_L     inv_0   high
  INVx2_ASAP7_75t_L     inv_1   high
  AO21x1_ASAP7_75t_L    ao21    low
  OA21x2_ASAP7_75t_L    oa21    high
  XOR2xp5_ASAP7_75t_L   xor2    high
  BUFx4_ASAP7_75t_L     buf     low
  SDFHx1_ASAP7_75t_L    flop    low
}
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_clock_pin CLK

# Width of a cluster in a row, in database units
proc spare_cluster_width {} {
  set db [ord::get_db]
  set width 0
  set masters [list $::spare_tie_low $::spare_tie_high]
  foreach {master name tie} $::spare_cluster {
    lappend masters $master
  }
  foreach master $masters {
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
      error "spare master $master is not loaded"
    }
    incr width [$found getWidth]
  }
  return $width
}

# Row segments that can take a cluster, as {row xMin xMax y}, leaving out
# rows in an exclusive region
proc spare_row_spans {width} {
  set block [ord::get_db_block]
  set excluded {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      lappend excluded {*}[$region getBoundaries]
    }
  }
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $width} {
      continue
    }
    set inside 0
    foreach area $excluded {
      if {[$box yMin] < [$area yMax] && [$box yMax] > [$area yMin] && [$box xMin] < [$area xMax] && [$box xMax] > [$area xMin]} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend spans [list $row [$box xMin] [expr {[$box xMax] - $width}] [$box yMin]]
    }
  }
  return $spans
}

# Nearest place on a row for a cluster whose left end would be at x0 on
# height y, within the reach in x and in y, as {row x}, or an empty list
proc spare_nearest_place {spans x0 y reach} {
  set best {}
  set best_distance -1
  foreach span $spans {
    lassign $span row low high row_y
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $reach} {
      continue
    }
    set x [expr {min(max($x0, $low), $high)}]
    set dx [expr {abs($x - $x0)}]
    if {$dx > $reach} {
      continue
    }
    set distance [expr {$dx + $dy}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [list $row $x]
      set best_distance $distance
    }
  }
  return $best
}

# Places of the even grid over the core whose clusters come nearest the
# number asked, the finer grid on a tie, since a cluster short costs a fix
# more than one over costs area. The grid divides the core into columns and
# rows of about one pitch. Each cell of the grid takes a cluster at the row
# place nearest its middle within half a pitch, so that a point on a macro
# or a partition moves to the channel beside it, and a cell with no row
# within reach takes none.
proc spare_grid_points {count width} {
  set core [[ord::get_db_block] getCoreArea]
  set core_width [$core dx]
  set core_height [$core dy]
  set spans [spare_row_spans $width]
  set pitch [expr {2 * sqrt(double($core_width) * $core_height / $count)}]
  set best {}
  set best_miss -1
  while {$pitch > 2 * $width} {
    set columns [expr {max(1, int(round($core_width / $pitch)))}]
    set rows [expr {max(1, int(round($core_height / $pitch)))}]
    set reach [expr {min($core_width / $columns, $core_height / $rows) / 2}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + int(($column + 0.5) * $core_width / $columns)}]
        set y [expr {[$core yMin] + int(($row + 0.5) * $core_height / $rows)}]
        set place [spare_nearest_place $spans [expr {$x - $width / 2}] $y $reach]
        if {[llength $place] > 0} {
          lappend points $place
        }
      }
    }
    set miss [expr {abs([llength $points] - $count)}]
    if {$best_miss < 0 || $miss <= $best_miss} {
      set best $points
      set best_miss $miss
      set best_text "grid of $columns x $rows at [format %.1f [ord::dbu_to_microns [expr {int($pitch)}]]] um"
    }
    if {[llength $points] > 2 * $count} {
      break
    }
    set pitch [expr {$pitch * 0.97}]
  }
  if {[llength $best] == 0} {
    error "spares: no grid has a place on a row"
  }
  log_step "spares: $best_text, [llength $best] places on rows for $count clusters"
  return $best
}

# Insert the clusters after global placement. Each cluster is laid in one
# row from the left of its point, and the legalizer settles it. Gates and
# ties are kept from repair; the flop stays free for the tree builder.
proc insert_spare_cells {count clock_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock_net [[$block findBTerm $clock_port] getNet]
  if {$clock_net eq "NULL"} {
    error "spares: clock port $clock_port has no net"
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set width [spare_cluster_width]
  set cells 0
  set index 0
  foreach point [spare_grid_points $count $width] {
    lassign $point row x0
    set prefix [format "spare_%02d" $index]
    set x [expr {[[$row getBBox] xMin] + (($x0 - [[$row getBBox] xMin]) / $site_width) * $site_width}]
    set y [[$row getBBox] yMin]
    set orient [$row getOrient]

    # Ties first, then the cells on them
    set ties [dict create]
    foreach {level master} [list low $::spare_tie_low high $::spare_tie_high] {
      set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie_$level]
      set net [odb::dbNet_create $block ${prefix}_$level]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      dict set ties $level [list $tie $net]
    }
    set members [list [lindex [dict get $ties low] 0] [lindex [dict get $ties high] 0]]
    foreach {master name tie} $::spare_cluster {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
      set tie_net [lindex [dict get $ties $tie] 1]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq $::spare_clock_pin && [[$inst getMaster] isSequential]} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }

    foreach level {low high} {
      [lindex [dict get $ties $level] 1] setDoNotTouch 1
    }

    # Lay the cluster in its row
    foreach inst $members {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
      incr x [[$inst getMaster] getWidth]
      incr cells
    }
    incr index
  }
  log_step "spares: $index clusters, $cells cells"
  return $cells
}
