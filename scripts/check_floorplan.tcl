source $::env(FLOW_LIB)/common.tcl

# Run in the flow's environment of the level. CHECK_ODB names the database, and
# the exit status is 1 when any check fails.
set level $::env(DESIGN_NAME)
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "3_place.odb"}]
if {[file pathtype $database] ne "absolute"} {
  set database $::env(RESULTS_DIR)/$database
}
read_db $database
set block [ord::get_db_block]
set failures 0

proc result {name ok detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc box_of {inst} {
  return [rect_um [$inst getBBox]]
}

# TARGETS
# Starting utilization and shapes come from the floorplan section of the
# specification, the top routing layer from the locked limits of the level.
set start_utilization 56.0
set shape_ratio [dict create alb_lane 2.0 alb_monitor [expr {1.0 / 3}]]
set chain_limit 800
set slvt_limit 25.0
set tap_free_channel 14.0
set flush 0.1

set limits [open $::env(REPO_DIR)/signoff/$level.limits.toml]
set top_layer ""
foreach line [split [read $limits] "\n"] {
  regexp {^top_layer\s*=\s*"(\w+)"} $line -> top_layer
}
close $limits

set pin_sides {
  alb_lane {
    north {dsc_* path_* scan_in* scan_out*}
    south {mtr_* cfg_* rst_n scan_en clk}
  }
  alb_monitor {
    south {prb_* qd_*}
    north {mtr_* cfg_* clk rst_n scan_*}
  }
  alb_slice {
    north {dsc* path* {scan_in\[[0-9]\]} {scan_in\[1[0-9]\]} {scan_in\[2[0-3]\]}
           {scan_out\[[0-9]\]} {scan_out\[1[0-9]\]} {scan_out\[2[0-3]\]}}
    south {prb_* qd_*}
    west  {cfg_* clk rst_n scan_en {scan_in\[2[4-9]\]} {scan_in\[3[0-3]\]}
           {scan_out\[2[4-9]\]} {scan_out\[3[0-3]\]}}
  }
}

lassign [core_um] core_xl core_yl core_xh core_yh
lassign [die_um] die_xl die_yl die_xh die_yh
set core_width [expr {$core_xh - $core_xl}]
set core_height [expr {$core_yh - $core_yl}]

# CELLS
set macros {}
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

# UTILIZATION AND SHAPE
set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$level eq "alb_slice"} {
  result utilization 1 [format "placed %.1f%% (the top is sized by its partitions)" $placed_utilization]
} else {
  # A level whose outline is fixed (DIE_AREA) gets its utilization from the
  # netlist, which the starting figure below judges
  set setting $::env(CORE_UTILIZATION)
  if {$setting eq "" && [info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
    result utilization_setting 1 "outline fixed at DIE_AREA $::env(DIE_AREA)"
  } else {
    result utilization_setting [expr {$setting == $start_utilization}] \
      "CORE_UTILIZATION $setting, target $start_utilization"
  }
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(RESULTS_DIR)/1_synth.odb
  set start_area 0.0
  foreach inst [[[$start_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set start_area [expr {$start_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  }
  set start [expr {100.0 * $start_area / ($core_width * $core_height)}]
  result utilization_start [expr {abs($start - $start_utilization) < 1.0}] \
    [format "synthesized netlist %.0f um2 is %.1f%% of the core, target %.0f%%" \
      $start_area $start $start_utilization]
  result utilization_placed [expr {$placed_utilization < 75.0}] \
    [format "placed %.1f%% of the core (cells %.0f um2, macros %.0f um2)" \
      $placed_utilization $cell_area $macro_area]
  set ratio [expr {$core_height / $core_width}]
  set wanted [dict get $shape_ratio $level]
  result shape [expr {abs($ratio / $wanted - 1) < 0.02}] \
    [format "core %.2f x %.2f um, height/width %.3f, target %.3f" \
      $core_width $core_height $ratio $wanted]
}

# MACROS
# Inside the core, on the manufacturing grid, no overlap, not rotated, pins
# (on the west edge of the master) facing into the core, and flush with a core
# edge or leaving a channel wide enough for taps.
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [box_of $inst] xl yl xh yh
  set orient [$inst getOrient]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {$xl < $core_xl - 1e-6 || $yl < $core_yl - 1e-6 || $xh > $core_xh + 1e-6 || $yh > $core_yh + 1e-6} {
    lappend problems "outside the core"
  }
  set origin [$inst getLocation]
  if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
    lappend problems "off the manufacturing grid"
  }
  if {$orient ni {R0 MY MX R180}} {
    lappend problems "rotated ($orient)"
  }
  set edges [list west [expr {$xl - $core_xl}] east [expr {$core_xh - $xh}] \
                  south [expr {$yl - $core_yl}] north [expr {$core_yh - $yh}]]
  if {$level ne "alb_slice"} {
    set pin_side [expr {$orient in {R0 MX} ? "west" : "east"}]
    if {[dict get $edges $pin_side] < $flush} {
      lappend problems "pins face the $pin_side core edge"
    }
    if {[lindex [lsort -real [dict values $edges]] 0] > $flush} {
      lappend problems "flush with no core edge"
    }
    dict for {side gap} $edges {
      if {$side ne $pin_side && $gap > $flush && $gap < $tap_free_channel} {
        lappend problems [format "%.2f um channel to the %s core edge" $gap $side]
      }
    }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_of $other] oxl oyl oxh oyh
    set x_overlap [expr {$xl < $oxh - 1e-6 && $oxl < $xh - 1e-6}]
    set y_overlap [expr {$yl < $oyh - 1e-6 && $oyl < $yh - 1e-6}]
    if {$x_overlap && $y_overlap} {
      lappend problems "overlaps [$other getName]"
    } elseif {$level ne "alb_slice"} {
      set gap [expr {$x_overlap ? max($oyl - $yh, $yl - $oyh) : ($y_overlap ? max($oxl - $xh, $xl - $oxh) : 1e9)}]
      if {$gap > $flush && $gap < $tap_free_channel} {
        lappend problems [format "%.2f um channel to %s" $gap [$other getName]]
      }
    }
  }
  result macro [expr {[llength $problems] == 0}] \
    [format "%s %s %s at %.3f %.3f %s" $name $master $orient $xl $yl [join $problems ", "]]
}

# TOP CHANNELS
# Lanes one channel apart under the north strip of port-buffer rows, the
# monitor over the south strip and one channel under them, centred. A strip is
# a channel too, so it must stay within the channel limit.
if {$level eq "alb_slice"} {
  set channel 10.0
  set north_strip [expr {$::env(NORTH_STRIP_ROWS) * $::env(ROW_HEIGHT)}]
  set south_strip [expr {$::env(SOUTH_STRIP_ROWS) * $::env(ROW_HEIGHT)}]
  set strip_tolerance 0.1
  set lanes {}
  set monitor ""
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      alb_lane {lappend lanes [box_of $inst]}
      alb_monitor {set monitor [box_of $inst]}
    }
  }
  set lanes [lsort -real -index 0 $lanes]
  set problems {}
  set previous ""
  foreach lane $lanes {
    lassign $lane xl yl xh yh
    if {abs($core_yh - $yh - $north_strip) > $strip_tolerance || $core_yh - $yh > $channel} {
      lappend problems [format "lane at %.2f has %.2f um to the north core edge (strip %.2f um)" \
        $xl [expr {$core_yh - $yh}] $north_strip]
    }
    if {$previous ne "" && ($xl - [lindex $previous 2] > $channel + 0.0005
        || $xl - [lindex $previous 2] < $channel - 0.2)} {
      lappend problems [format "%.2f um between lanes at %.2f" [expr {$xl - [lindex $previous 2]}] $xl]
    }
    set previous $lane
  }
  lassign $monitor mxl myl mxh myh
  # The slice's core is whole rows tall and the partitions snap to 0.048 um,
  # so the band is one channel less up to one row and two snaps, never more.
  set band [expr {[lindex $lanes 0 1] - $myh}]
  set band_least [expr {$channel - $::env(ROW_HEIGHT) - 2 * 0.048}]
  if {$band > $channel + 0.0005 || $band < $band_least} {
    lappend problems [format "band %.2f um" $band]
  }
  if {abs($myl - $core_yl - $south_strip) > $strip_tolerance || $myl - $core_yl > $channel} {
    lappend problems [format "monitor has %.2f um to the south core edge (strip %.2f um)" \
      [expr {$myl - $core_yl}] $south_strip]
  }
  if {abs(($mxl + $mxh) / 2 - ($core_xl + $core_xh) / 2) > 0.1} {
    lappend problems "monitor not centred"
  }
  result channels [expr {[llength $lanes] == 4 && [llength $problems] == 0}] \
    [format "%d lanes, band %.2f um, strips %.2f and %.2f um %s" [llength $lanes] $band \
      $north_strip $south_strip [join $problems {, }]]
}

# PINS
set top_level_number [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set sides [dict get $pin_sides $level]
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
        break
      }
    }
    if {$wanted ne ""} break
  }
  lassign [rect_um [$bterm getBBox]] xl yl xh yh
  set distances [list north [expr {$die_yh - $yh}] south [expr {$yl - $die_yl}] \
                      west [expr {$xl - $die_xl}] east [expr {$die_xh - $xh}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set layer_ok 1
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level_number} {
        set layer_ok 0
      }
    }
  }
  incr counted
  if {$wanted eq "" || $wanted ne $edge || !$layer_ok} {
    lappend wrong "$name on $edge (wanted [expr {$wanted eq {} ? {no rule} : $wanted}])"
  }
}
result pin_sides [expr {[llength $wrong] == 0}] \
  "$counted ports checked [join [lrange $wrong 0 9] {; }]"

# ROUTING LAYERS
set flow_layer $::env(MAX_ROUTING_LAYER)
result routing_layers [expr {$flow_layer eq $top_layer}] \
  "MAX_ROUTING_LAYER $flow_layer, locked top layer $top_layer"

# VT MIX
set share [expr {100.0 * $slvt / max($cells, 1)}]
result slvt_share [expr {$share <= $slvt_limit}] \
  [format "%d of %d cells SLVT (%.1f%%, limit %.0f%%)" $slvt $cells $share $slvt_limit]

# SCAN CHAINS
# Each chain is traced from its scan_in port through buffers and SI/QN pairs
# to its scan_out port. Every scan flop must lie on exactly one chain.
# Nets reached from a net through buffers and inverters only
proc buffer_tree {net} {
  set nets [list $net]
  set index 0
  while {$index < [llength $nets] && $index < 64} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
          lappend nets [$output getNet]
        }
      }
    }
    incr index
  }
  return $nets
}

proc trace_chain {bit} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set flops {}
  while {[llength $flops] < 100000} {
    set next {}
    set reached_out 0
    foreach tree_net [buffer_tree $net] {
      foreach iterm [$tree_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          lappend next [$iterm getInst]
        }
      }
      foreach bterm [$tree_net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$bit\]"} {
          set reached_out 1
        }
      }
    }
    if {[llength $next] > 1} {
      return [list fork $flops]
    }
    if {[llength $next] == 0} {
      return [list [expr {$reached_out ? "ok" : "open"}] $flops]
    }
    if {[lindex $next 0] in $flops} {
      return [list loop $flops]
    }
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  return [list loop $flops]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set plain_flops 0
set keep_pattern [expr {[info exists ::env(SCAN_KEEP_FLOPS)] ? $::env(SCAN_KEEP_FLOPS) : ""}]
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    if {$keep_pattern ne "" && [string match $keep_pattern [$inst getName]]} continue
    incr plain_flops
  }
}
set seen 0
set bits {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    lappend bits $bit
  }
}
# At the top, the bits outside SCAN_CHAIN_BITS belong to the partitions' chains
# and only have to reach a partition's scan pins.
proc partition_pin {nets pattern} {
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK" && [string match $pattern [[$iterm getMTerm] getName]]} {
        return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return ""
}

# Nets from a port net back through buffers and inverters to its driver
proc driver_chain {net} {
  set nets [list $net]
  while {[llength $nets] < 64} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      break
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    lappend nets $net
  }
  return $nets
}

foreach bit [lsort -integer $bits] {
  if {$bit ni $::env(SCAN_CHAIN_BITS)} {
    set in_pin [partition_pin [buffer_tree [[$block findBTerm "scan_in\[$bit\]"] getNet]] scan_in*]
    set out_pin [partition_pin [driver_chain [[$block findBTerm "scan_out\[$bit\]"] getNet]] scan_out*]
    result scan_chain [expr {$in_pin ne "" && $out_pin ne ""}] \
      "scan_in\[$bit\] to $in_pin, $out_pin to scan_out\[$bit\]"
    continue
  }
  lassign [trace_chain $bit] state flops
  set length [llength $flops]
  incr seen $length
  result scan_chain [expr {$state eq "ok" && $length > 0 && $length <= $chain_limit}] \
    "scan_in\[$bit\] to scan_out\[$bit\]: $length flops, $state"
}
result scan_cover [expr {$seen == $scan_flops && $plain_flops == 0}] \
  "$seen of $scan_flops scan flops on chains, $plain_flops flops without scan"

puts [expr {$failures == 0 ? "check_floorplan: PASS" : "check_floorplan: FAIL ($failures)"}]
exit [expr {$failures == 0 ? 0 : 1}]
