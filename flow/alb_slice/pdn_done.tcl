source $::env(FLOW_LIB)/common.tcl
set block [ord::get_db_block]

# NORTH STRIP VIA STACKS
# Over the lanes' north pins the M5 pin windows leave the strip without M5
# straps, so its rails reached the grid only through the rails themselves,
# tens of microns away: in slice_final_03 the hold and port buffers there
# dropped 3.21% on VDD and 2.38% on VSS against the top's 2.0%. Between two
# pin windows with room for it, a stack of the grid's own vias joins the
# strip's rail to its M6 strap of the same net, with an M5 bar between them
# where they do not overlap. The nets alternate, and stacks stand at least
# stack_step apart, about the M5 strap pitch, so each net gets one every
# 2 um or so.
set stack_step 0.9
set gap_least 0.3
set m5_clearance 0.35
lassign [core_um] core_xl core_yl core_xh core_yh
set lane_top 0
foreach lane [insts_of_master alb_lane] {
  set lane_top [expr {max($lane_top, [lindex [rect_um [$lane getBBox]] 3])}]
}
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
proc block_via {name} {
  set via [[ord::get_db_block] findVia $name]
  if {$via eq "NULL"} {
    error "pdn: no via $name from pdngen"
  }
  return $via
}
set rail_vias [lmap name {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58} {block_via $name}]
set strap_via [block_via via5_6_120_288_1_2_58_322]

# Per net: its special wire, the rails' centre lines in the strip and its M6
# strap there, and the M5 shapes already in the strip
set m5_taken {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set rails {}
  set strap ""
  foreach swire [$net getSWires] {
    dict set swires $name $swire
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      lassign [rect_um $box] xl yl xh yh
      if {$yl < $lane_top - 0.01} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M2" && $xh - $xl > 10} {
        lappend rails [expr {($yl + $yh) / 2}]
      } elseif {$layer eq "M6" && $xh - $xl > 10} {
        set strap [list $yl $yh]
      } elseif {$layer eq "M5"} {
        lappend m5_taken [expr {($xl + $xh) / 2}]
      }
    }
  }
  if {$strap eq "" || [llength $rails] == 0} {
    error "pdn: no strip strap or rails of $name over the lanes"
  }
  dict set rails_of $name [lsort -real -unique $rails]
  dict set strap_of $name $strap
}

# Gaps between the windows of the lanes' north pins
set windows {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M5"} continue
  lassign [rect_um $box] xl yl xh yh
  if {$yl < $lane_top - 0.01} continue
  lappend windows [list $xl $xh]
}
set windows [lsort -real -index 0 $windows]
set stacks {}
set last -1e9
set turn 0
for {set index 1} {$index < [llength $windows]} {incr index} {
  set left [lindex $windows [expr {$index - 1}] 1]
  set right [lindex $windows $index 0]
  if {$right - $left < $gap_least} continue
  set x [expr {round(($left + $right) / 2 * 1000) / 1000.0}]
  if {$x - $last < $stack_step} continue
  set near 0
  foreach taken $m5_taken {
    if {abs($taken - $x) < $m5_clearance} {
      set near 1
      break
    }
  }
  if {$near} continue
  lappend stacks [list [lindex {VDD VSS} $turn] $x]
  set turn [expr {1 - $turn}]
  set last $x
}

set count {VDD 0 VSS 0}
foreach stack $stacks {
  lassign $stack name x
  set swire [dict get $swires $name]
  lassign [dict get $strap_of $name] strap_yl strap_yh
  set strap_y [expr {($strap_yl + $strap_yh) / 2}]
  set low $strap_y
  set high $strap_y
  foreach rail [dict get $rails_of $name] {
    foreach via $rail_vias {
      odb::dbSBox_create $swire $via [um_to_dbu $x] [um_to_dbu $rail] STRIPE
    }
    set low [expr {min($low, $rail)}]
    set high [expr {max($high, $rail)}]
  }
  odb::dbSBox_create $swire $strap_via [um_to_dbu $x] [um_to_dbu $strap_y] STRIPE
  odb::dbSBox_create $swire $m5 [um_to_dbu [expr {$x - 0.06}]] [um_to_dbu [expr {$low - 0.023}]] \
    [um_to_dbu [expr {$x + 0.06}]] [um_to_dbu [expr {$high + 0.023}]] STRIPE
  dict incr count $name
}
puts [format "pdn: %d VDD and %d VSS via stacks in the north strip between %d pin windows" \
  [dict get $count VDD] [dict get $count VSS] [llength $windows]]

# The M5 pin windows were only for pdngen
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "pdn: $removed M5 pin windows removed"
