source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/clock_tree.tcl
set block [ord::get_db_block]

# SRAM CLOCK PINS
# An SRAM clock pin loads 25 fF, as much as a whole leaf of flops. Each SRAM
# gets a leaf buffer of its own, driven from the net that feeds the nearest
# register leaf of its own clock net, so it sits as deep in the tree as the
# flops around it. Leaves behind a clock gate have another root and are
# never taken.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![sta::is_clock [sta::find_pin "[$inst getName]/Y"]]} continue
  set sequential 0
  set gates 0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst && [[$load getMaster] isSequential]} {
      set sequential 1
      if {[string match ICG* [[$load getMaster] getName]]} {
        set gates 1
      }
    }
  }
  if {$sequential} {
    lappend leaves [list $inst [tree_root $net] $gates]
  }
}

# SRAMs matching SRAM_CLOCK_WITH_GATES take only leaves that clock the clock
# gates, since the registers that write them sit behind those gates. Other
# SRAMs take only leaves of registers: in the monitor, whose synthesis adds
# clock gates, the nearest leaf of one bank fed gates, and its SRAM's buffer
# one level up loaded the root of the gates' tree, which clocked every gate
# 10 ps later (runs/monitor_utilization_02.rst).
set with_gates [expr {[info exists ::env(SRAM_CLOCK_WITH_GATES)] ? $::env(SRAM_CLOCK_WITH_GATES) : {}}]

set leaf_master ""
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  lassign [rect_um [$iterm getBBox]] xl yl xh yh
  set pin_x [expr {($xl + $xh) / 2}]
  set pin_y [expr {($yl + $yh) / 2}]
  set nearest ""
  set gated_writer 0
  foreach pattern $with_gates {
    if {[string match $pattern [[$iterm getInst] getName]]} {
      set gated_writer 1
    }
  }
  foreach candidate $leaves {
    lassign $candidate leaf leaf_root leaf_gates
    if {$leaf_root ne $root || $gated_writer != $leaf_gates} continue
    lassign [rect_um [$leaf getBBox]] bxl byl bxh byh
    set distance [expr {abs(($bxl + $bxh) / 2 - $pin_x) + abs(($byl + $byh) / 2 - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $leaf]
    }
  }
  if {$nearest eq ""} {
    error "cts: no register leaf of $root for [[$iterm getInst] getName]"
  }
  set leaf [lindex $nearest 1]
  set leaf_master [$leaf getMaster]
  set feed [[$leaf findITerm A] getNet]

  # SRAM_CLOCK_LEVELS_UP moves the feed that many buffers up the tree, which
  # clocks the SRAM earlier than the flops around it
  set levels_up [expr {[info exists ::env(SRAM_CLOCK_LEVELS_UP)] ? $::env(SRAM_CLOCK_LEVELS_UP) : 0}]
  for {set level 0} {$level < $levels_up} {incr level} {
    set driver ""
    foreach feed_iterm [$feed getITerms] {
      if {[$feed_iterm isOutputSignal]} {
        set driver [$feed_iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set feed [[$driver findITerm A] getNet]
  }

  # The buffer goes just outside the pin's macro edge; detailed placement
  # legalizes it with the repair below.
  lassign [rect_um [[$iterm getInst] getBBox]] mxl myl mxh myh
  set x [expr {$pin_x < ($mxl + $mxh) / 2 ? $mxl - 2.0 : $mxh + 1.0}]
  set name clkbuf_sram_$index
  set buffer [odb::dbInst_create $block $leaf_master $name]
  $buffer setLocation [um_to_dbu $x] [um_to_dbu [snap_down $pin_y 0.27]]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "cts: %s/%s on %s from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    $name [$feed getName]]
  incr index
}
global_connect

# CLOCK PORT BUFFERS
# Where CLOCK_PORT_BUFFER names a cell, the clock port drives a buffer of that
# cell next to its pin, and a chain of them at most CLOCK_PORT_STEP um apart
# carries the clock to the tree's root buffers. The root buffers' input saw
# 73.5 ps of slew at SS against 60 when the port drove them over 100 um of
# wire (lane_final_02), and 67.1 ps behind one buffer at the pin
# (lane_final_03).
proc snap_to_rows {inst x y} {
  lassign [core_um] cxl cyl cxh cyh
  set master [$inst getMaster]
  set width [dbu_to_um [$master getWidth]]
  set height [dbu_to_um [$master getHeight]]
  set x [expr {min(max($x - $width / 2, $cxl), $cxh - $width)}]
  set y [expr {min(max($y - $height / 2, $cyl), $cyh - $height)}]
  $inst setLocation [um_to_dbu [expr {$cxl + floor(($x - $cxl) / 0.054) * 0.054}]] \
    [um_to_dbu [expr {$cyl + floor(($y - $cyl) / $height) * $height}]]
  $inst setPlacementStatus PLACED
}
if {[info exists ::env(CLOCK_PORT_BUFFER)] && $::env(CLOCK_PORT_BUFFER) ne ""} {
  set port [$block findBTerm $::env(CLOCK_PORT_NAME)]
  set port_net [$port getNet]
  set master [[ord::get_db] findMaster $::env(CLOCK_PORT_BUFFER)]
  if {$master eq "NULL"} {
    error "cts: no master $::env(CLOCK_PORT_BUFFER)"
  }
  set loads [$port_net getITerms]
  lassign [rect_um [$port getBBox]] pxl pyl pxh pyh
  set pin_x [expr {($pxl + $pxh) / 2}]
  set pin_y [expr {($pyl + $pyh) / 2}]
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [rect_um [[$iterm getInst] getBBox]] xl yl xh yh
    lappend xs [expr {($xl + $xh) / 2}]
    lappend ys [expr {($yl + $yh) / 2}]
  }
  set load_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set load_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set distance [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]
  set steps [expr {max(1, int(ceil($distance / $::env(CLOCK_PORT_STEP))))}]

  set net $port_net
  for {set step 0} {$step < $steps} {incr step} {
    set name [expr {$step == 0 ? "clkbuf_port" : "clkbuf_port_$step"}]
    set buffer [odb::dbInst_create $block $master $name]
    snap_to_rows $buffer [expr {$pin_x + ($load_x - $pin_x) * $step / $steps}] \
      [expr {$pin_y + ($load_y - $pin_y) * $step / $steps}]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "cts: clock port %s drives %d %s over %.1f um to %d loads" [$port getName] $steps \
    [$master getName] $distance [llength $loads]]
  global_connect
}

source $::env(FLOW_LIB)/scan_restitch.tcl

# CONSTRAINTS WITH THE BUILT TREE
# The port delays count from the registers' mean clock arrival, which exists
# only now, so the committed SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# New buffers onto the supply nets
global_connect
