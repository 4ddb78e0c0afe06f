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
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst && [[$load getMaster] isSequential]} {
      lappend leaves [list $inst [tree_root $net]]
      break
    }
  }
}

set leaf_master ""
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  lassign [rect_um [$iterm getBBox]] xl yl xh yh
  set pin_x [expr {($xl + $xh) / 2}]
  set pin_y [expr {($yl + $yh) / 2}]
  set nearest ""
  foreach candidate $leaves {
    lassign $candidate leaf leaf_root
    if {$leaf_root ne $root} continue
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

# CLOCK PORT BUFFER
# Where CLOCK_PORT_BUFFER names a cell, the clock port drives one buffer of
# that cell next to its pin, and the buffer drives what the port drove. The
# outside driver then sees a few microns of wire and one input, instead of the
# wire to the tree's root buffers, whose input slew at SS was 73.5 ps against
# the 60 ps limit (lane_final_02).
if {[info exists ::env(CLOCK_PORT_BUFFER)] && $::env(CLOCK_PORT_BUFFER) ne ""} {
  set port [$block findBTerm $::env(CLOCK_PORT_NAME)]
  set port_net [$port getNet]
  set master [[ord::get_db] findMaster $::env(CLOCK_PORT_BUFFER)]
  if {$master eq "NULL"} {
    error "cts: no master $::env(CLOCK_PORT_BUFFER)"
  }
  set loads [$port_net getITerms]
  lassign [rect_um [$port getBBox]] pxl pyl pxh pyh
  lassign [core_um] cxl cyl cxh cyh
  lassign [master_size_um $::env(CLOCK_PORT_BUFFER)] bw bh
  set x [expr {min(max(($pxl + $pxh) / 2 - $bw / 2, $cxl), $cxh - $bw)}]
  set y [expr {min(max(($pyl + $pyh) / 2, $cyl), $cyh - $bh)}]
  set buffer [odb::dbInst_create $block $master clkbuf_port]
  $buffer setLocation [um_to_dbu [expr {$cxl + floor(($x - $cxl) / 0.054) * 0.054}]] \
    [um_to_dbu [expr {$cyl + floor(($y - $cyl) / $bh) * $bh}]]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_port]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  puts "cts: clock port [$port getName] drives clkbuf_port ([$master getName]), which drives [llength $loads] loads"
  global_connect
}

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
