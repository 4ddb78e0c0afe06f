# TOP CLOCK TRUNK AND BRANCHES
# The clk pin on the west edge feeds a buffer beside it and a trunk of buffers
# along the band to a hub midway between the lanes' clock pins. The hub drives
# one tap buffer beside it for each branch: a west and an east tap each feed a
# side buffer, which feeds the clock pins of two lanes over equal lengths, one
# tap feeds the monitor, and one is the root of the top's own register tree,
# which the tree builder makes. top_clock_done.tcl then balances the branches
# against the partitions' insertion delays.
#
# In slice_final_03 the hub drove the four branches' long wires itself and the
# trunk's first wire ran 64 um from the pin: at SS the side buffers' inputs saw
# 82.2 and 73.7 ps of slew against 60. Each long wire now has a driver of its
# own, and trunk buffers stand at most trunk_step apart.
# The flow sources hooks inside a procedure, so shared names are global.
global block buffer_master hub hub_x band_y
source $::env(FLOW_LIB)/common.tcl
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "no master $::env(TOP_CLOCK_BUFFER)"
}
set trunk_step 60.0

proc box_centre {box} {
  lassign [rect_um $box] xl yl xh yh
  return [list [expr {($xl + $xh) / 2}] [expr {($yl + $yh) / 2}]]
}

# One clock buffer at a point, legalized later with the other cells. Its net
# gets a name of its own, since a netlist cannot hold a net and a cell of one
# name.
proc clock_buffer {name x y input_net} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  set width [dbu_to_um [$buffer_master getWidth]]
  set height [dbu_to_um [$buffer_master getHeight]]
  $inst setLocation [um_to_dbu [expr {$x - $width / 2}]] [um_to_dbu [expr {$y - $height / 2}]]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  puts [format "clock: %-16s at %7.2f %7.2f" $name $x $y]
  return $output
}

# SINKS
set clk_net [[$block findBTerm clk] getNet]
lassign [box_centre [[$block findBTerm clk] getBBox]] pin_x pin_y
set lanes [insts_of_master alb_lane]
set monitor [lindex [insts_of_master alb_monitor] 0]
set partition_pins {}
foreach partition [concat $lanes $monitor] {
  set iterm [$partition findITerm clk]
  if {[$iterm getNet] ne $clk_net} {
    error "[$partition getName]/clk is not on the clk port's net"
  }
  dict set partition_pins [$partition getName] $iterm
}
set lane_bottom [tcl::mathfunc::min {*}[lmap lane $lanes {lindex [rect_um [$lane getBBox]] 1}]]
set monitor_top [lindex [rect_um [$monitor getBBox]] 3]
set band_y [expr {($lane_bottom + $monitor_top) / 2}]

# TRUNK
# Along the middle of the band, a buffer every trunk_step at most
set lane_x [lmap lane $lanes {lindex [box_centre [[$lane findITerm clk] getBBox]] 0}]
set west_x [expr {([lindex $lane_x 0] + [lindex $lane_x 1]) / 2}]
set east_x [expr {([lindex $lane_x 2] + [lindex $lane_x 3]) / 2}]
set hub_x [expr {($west_x + $east_x) / 2}]
lassign [core_um] core_xl core_yl core_xh core_yh
set start_x [expr {max($pin_x, $core_xl) + 1.0}]
set net [clock_buffer clk_trunk_0 $start_x $pin_y $clk_net]
set steps [expr {int(ceil(($hub_x - $start_x) / $trunk_step))}]
for {set step 1} {$step < $steps} {incr step} {
  set net [clock_buffer clk_trunk_$step [expr {$start_x + ($hub_x - $start_x) * $step / $steps}] $band_y $net]
}
set hub [clock_buffer clk_hub $hub_x $band_y $net]
proc hub_tap {name} {
  global hub hub_x band_y
  return [clock_buffer clk_hub_$name $hub_x $band_y $hub]
}

# PARTITION BRANCHES
# Each lane's branch is hub to side buffer to lane buffer to pin, the same
# length for all four.
set west [clock_buffer clk_west $west_x $band_y [hub_tap west]]
set east [clock_buffer clk_east $east_x $band_y [hub_tap east]]
set index 0
foreach lane $lanes x $lane_x {
  set side [expr {$index < 2 ? $west : $east}]
  set branch [clock_buffer clk_[$lane getName] $x $band_y $side]
  set iterm [dict get $partition_pins [$lane getName]]
  $iterm disconnect
  $iterm connect $branch
  incr index
}
set monitor_x [lindex [box_centre [[$monitor findITerm clk] getBBox]] 0]
set branch [clock_buffer clk_[$monitor getName] $monitor_x $band_y [hub_tap monitor]]
set iterm [dict get $partition_pins [$monitor getName]]
$iterm disconnect
$iterm connect $branch

# TOP REGISTERS
# Every other sink moves to the root of the top's tree
set top_root [clock_buffer clk_top $hub_x $band_y [hub_tap top]]
set moved 0
foreach iterm [$clk_net getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clk_trunk_0"} continue
  $iterm disconnect
  $iterm connect $top_root
  incr moved
}

# The tree builder starts where a clock is defined. For it alone, clk is
# defined on the root buffer's output, so it builds the top's tree below that
# point, clock gates included, and leaves the trunk and branches alone. The
# committed SDC is read again after the tree (top_clock_done.tcl).
create_clock -name clk -period [get_property [get_clocks clk] period] [get_pins clk_top/Y]
set ::env(CTS_ARGS) $::env(TOP_CTS_ARGS)
puts "clock: $moved sinks on clk_top, clock_tree_synthesis $::env(CTS_ARGS)"
