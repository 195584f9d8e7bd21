# Slice floorplan

initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name

# Lay the kit's tracks from the base revision's origin. The tool counts a
# track offset from the die's lower edge, so each y offset is taken back by
# the die's shift and then raised by whole pitches to the first track inside.
rename make_tracks make_tracks_from_die
proc make_tracks {layer args} {
  set options [dict create {*}$args]
  set pitch [dict get $options -y_pitch]
  set offset [expr {[dict get $options -y_offset] - $::die_shift}]
  if {$offset < 0} {
    set offset [expr {$offset + ceil(-$offset / $pitch - 1e-9) * $pitch}]
  }
  dict set options -y_offset [format %.4f $offset]
  make_tracks_from_die $layer {*}$options
}
source $platform_dir/openRoad/make_tracks.tcl
rename make_tracks ""
rename make_tracks_from_die make_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Place the lanes and the exchange from their placed abstracts
foreach {name master x y orient} $partitions {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "partition $name of $master not found"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  log_step "partition $name at $x $y $orient"
}

# Cut rows and insert taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $block_halo -halo_width_y $block_halo

# Create every pin from a list of boxes in database units, moving those that
# lie below the die up by the shift. A line is a pin's name, layer and box,
# with or without a leading "pin"; comments and the die line are skipped.
proc copy_base_pins {list_file shift} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die_bottom [[$block getDieArea] yMin]
  set offset [expr {round($shift * [$block getDbUnitsPerMicron])}]
  set kept 0
  set moved 0
  set channel [open $list_file]
  foreach line [split [string trim [read $channel]] \n] {
    if {[string match #* $line] || [lindex $line 0] eq "die"} {
      continue
    }
    if {[lindex $line 0] eq "pin"} {
      set line [lrange $line 1 end]
    }
    lassign $line name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of the base revision is not a port"
    }
    if {$y0 < $die_bottom} {
      incr y0 $offset
      incr y1 $offset
      incr moved
    } else {
      incr kept
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
  }
  close $channel
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "port [$bterm getName] has no pin in the base revision's list"
    }
  }
  log_step "pins: $kept kept from [file tail $list_file], $moved south pins moved up by $shift um"
}

# Take the base revision's pins from release 1.0's list, so that a change
# inside a partition moves no pin of the slice, and write them down for the
# reduced one, which takes every pin from that list: west, north and east
# pins where they were, south pins as far up as the die's edge. The pin
# groups gave release 1.0's list, and the pin placer moves pins with the
# partitions' pins.
set pin_list $out_dir/reports/pins.txt
if {$revision eq "base"} {
  copy_base_pins [file normalize $flow_dir/slice/pins/$release_pins-base.txt] 0.0
  set channel [open $pin_list w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $channel [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  close $channel
} else {
  copy_base_pins [file normalize $out_dir/../../slice-base/pnr/reports/pins.txt] $die_shift
  file copy -force [file normalize $out_dir/../../slice-base/pnr/reports/pins.txt] $out_dir/reports/base_pins.txt
}

report_design_area
