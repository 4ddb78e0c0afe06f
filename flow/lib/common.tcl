# UNITS AND QUERIES
proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc rect_um {rect} {
  return [list [dbu_to_um [$rect xMin]] [dbu_to_um [$rect yMin]] \
               [dbu_to_um [$rect xMax]] [dbu_to_um [$rect yMax]]]
}

proc core_um {} {
  return [rect_um [[ord::get_db_block] getCoreArea]]
}

proc die_um {} {
  return [rect_um [[ord::get_db_block] getDieArea]]
}

# Instances of a master, in name order so that way and bank numbers line up
proc insts_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc expect_count {insts count what} {
  if {[llength $insts] != $count} {
    error "expected $count $what, found [llength $insts]"
  }
}

proc master_size_um {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  return [list [dbu_to_um [$master getWidth]] [dbu_to_um [$master getHeight]]]
}

# Ports by glob pattern, bus bits in numeric order
proc ports_matching {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# MACROS
# A macro's lower-left corner goes on the 0.048 um grid of the M4 tracks, which
# puts its M4 pins on track. Snapping is always towards the inside of the core.
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc place_macro_flush {inst x y orient} {
  set step 0.048
  lassign [core_um] core_xl core_yl core_xh core_yh
  lassign [master_size_um [[$inst getMaster] getName]] width height
  if {abs($x + $width - $core_xh) < $step} {
    set x [snap_down [expr {$core_xh - $width}] $step]
  } else {
    set x [snap_up $x $step]
  }
  if {abs($y + $height - $core_yh) < $step} {
    set y [snap_down [expr {$core_yh - $height}] $step]
  } else {
    set y [snap_up $y $step]
  }
  $inst setOrient $orient
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-20s %4s at %8.3f %8.3f" [$inst getName] \
    [[$inst getMaster] getName] $orient $x $y]
  return [list $x $y]
}

# PINS
# Pins of one edge, spread evenly over a span and snapped to the layer's tracks
proc track_positions {layer_name axis} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$axis eq "x"} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  return [lmap position $positions {dbu_to_um $position}]
}

proc nearest_free {positions target used} {
  set best ""
  foreach position $positions {
    if {[dict exists $used $position]} continue
    if {$best eq "" || abs($position - $target) < abs($best - $target)} {
      set best $position
    }
  }
  return $best
}

proc place_edge_pins {edge names from to layer_name} {
  if {[llength $names] == 0} {
    return
  }
  lassign [die_um] die_xl die_yl die_xh die_yh
  set vertical [expr {$edge in {north south}}]
  set tracks [track_positions $layer_name [expr {$vertical ? "x" : "y"}]]
  set inside {}
  foreach track $tracks {
    if {$track >= $from && $track <= $to} {
      lappend inside $track
    }
  }
  set tracks $inside
  if {[llength $tracks] < [llength $names]} {
    error "$edge edge: [llength $names] pins, [llength $tracks] tracks from $from to $to"
  }
  set width [dbu_to_um [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
  set depth [expr {4 * $width}]
  set step [expr {double($to - $from) / [llength $names]}]
  set used {}
  set index 0
  foreach name $names {
    set position [nearest_free $tracks [expr {$from + ($index + 0.5) * $step}] $used]
    dict set used $position 1
    switch $edge {
      north {set location [list $position $die_yh]; set size [list $width $depth]}
      south {set location [list $position $die_yl]; set size [list $width $depth]}
      west  {set location [list $die_xl $position]; set size [list $depth $width]}
      east  {set location [list $die_xh $position]; set size [list $depth $width]}
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "pins %-5s %4d on %s from %.3f to %.3f" $edge [llength $names] $layer_name $from $to]
}

proc expect_all_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "ports without a pin side: [lrange $missing 0 20]"
  }
}

# Worst slew against its limit at one corner: {pin limit slew}, times in ps
# The report is caught in global names, since with_output_to_variable does not
# set a procedure's own variables
proc worst_slew {corner} {
  set ::worst_slew_corner $corner
  sta::with_output_to_variable ::worst_slew_report {
    report_check_types -max_slew -corner $::worst_slew_corner -max_count 1 -digits 2
  }
  foreach line [split $::worst_slew_report "\n"] {
    set words [regsub {\s*\((VIOLATED|MET)\)\s*$} [string trim $line] {}]
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$} $words -> pin limit slew slack]} {
      return [list $pin $limit $slew]
    }
  }
  error "no slew check read at the $corner corner"
}
