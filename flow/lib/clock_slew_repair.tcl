# CLOCK SLEW REPAIR OF A BUILT TREE
# Sourced by a tree step's hook, in its own scope, once the tree exists and
# the level's SDC is read with the tree built. The caller sets
# clock_slew_target (ps, in the placement estimate) and clock_load_move (the
# fraction of the wire by which a single load of the tree builder moves toward
# its driver). Written for the slice's top (flow/lib/top_clock_done.tcl) and
# used by the monitor since its synthesis adds clock gates
# (flow/lib/cts_done_slew.tcl).
#
# The tree builder's last nets each drive a dozen leaf buffers over up to
# 75 um, and their inputs saw up to 127.5 ps of slew at SS in slice_final_03
# against the own check's 60 ps; the clock gates' inputs up to 95 ps. Until
# every clock pin of the tree has at most clock_slew_target ps in the
# placement estimate (which read about 10% under the extracted slew), the
# worst net's driver is made stronger. Once it is the strongest, its loads are
# split into two halves along the net's longer side and the far half moves to
# a copy of the driver placed beside it and fed from the driver's input, so
# that no branch gets a level more than its neighbours and the net above gets
# no longer; a single load behind a long wire gets a buffer halfway instead.
# (A copy placed at its half's centre lengthened the net above, and the
# repairs climbed the tree up to the trunk.) In the slice the balance then
# works on the repaired tree.
#
# A caller may set clock_upsize_cap to a master: a buffer of the tree builder
# (clkbuf_*) of that master with two loads or more is then split instead of
# made stronger. The monitor sets BUFx12 (flow/alb_monitor/config.mk): in
# monitor_final_09 the ladder left 17 BUFx24 and 5 BUFx16f, which drew
# 0.50 mW at TT in sign-off's power. The slice does not: at its tree step on
# slice_final_11's placement the cap saved 0.19 mW of clock in the placement
# estimate, but took 863 hold buffers against 687 (runs/power_recovery_01.rst).
set clock_upsizes {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
proc worst_clock_net {} {
  set block [ord::get_db_block]
  set worst {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} continue
    set output [sta::find_pin "[$inst getName]/Y"]
    if {$output eq "NULL" || ![sta::is_clock $output]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    set net_worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set pin "[$load getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [sta::find_pin $pin] slew_max]
      set net_worst [expr {max($net_worst, $slew)}]
      lappend loads $iterm
    }
    if {[llength $worst] == 0 || $net_worst > [lindex $worst 0]} {
      set worst [list $net_worst $inst $loads]
    }
  }
  return $worst
}
proc load_points {loads} {
  set points {}
  foreach iterm $loads {
    lassign [rect_um [[$iterm getInst] getBBox]] xl yl xh yh
    lappend points [list [expr {($xl + $xh) / 2}] [expr {($yl + $yh) / 2}] $iterm]
  }
  return $points
}
proc centre {points} {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  return [list $x $y]
}
proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [um_to_dbu [expr {$x - [dbu_to_um [$master getWidth]] / 2}]] \
    [um_to_dbu [expr {$y - [dbu_to_um [$master getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
}
# The far half of a driver's loads onto a copy of it
proc clone_driver {driver loads index} {
  set block [ord::get_db_block]
  lassign [rect_um [$driver getBBox]] xl yl xh yh
  set driver_x [expr {($xl + $xh) / 2}]
  set driver_y [expr {($yl + $yh) / 2}]
  set points [load_points $loads]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -real -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set near [lrange $points 0 [expr {$half - 1}]]
  set far [lrange $points $half end]
  set driver_at [expr {$axis == 0 ? $driver_x : $driver_y}]
  if {abs([lindex [centre $near] $axis] - $driver_at) > abs([lindex [centre $far] $axis] - $driver_at)} {
    lassign [list $near $far] far near
  }
  set clone [odb::dbInst_create $block [$driver getMaster] clkbuf_clone_$index]
  place_at $clone $driver_x $driver_y
  set net [odb::dbNet_create $block clknet_clone_$index]
  $net setSigType CLOCK
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  [$clone findITerm Y] connect $net
  foreach point $far {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $net
  }
  return [llength $far]
}
# A buffer halfway along the wire to a single load
proc halfway_buffer {driver iterm index} {
  set block [ord::get_db_block]
  lassign [rect_um [$driver getBBox]] xl yl xh yh
  lassign [centre [load_points [list $iterm]]] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] \
    clkbuf_half_$index]
  place_at $buffer [expr {($x + ($xl + $xh) / 2) / 2}] [expr {($y + ($yl + $yh) / 2) / 2}]
  set net [odb::dbNet_create $block clknet_half_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
}
# A single load that is a buffer of the tree builder, moved part of the way
# along the wire towards its driver, once, before a halfway buffer is tried.
# The hubs' and partitions' own buffers stay at their pins. The
# move lengthens only the load's own net, which its own repair can take, and
# adds no level. A halfway buffer there added a level (about 30 ps at SS) to
# the registers behind it: in slice_trial_08 the decoder's input registers
# behind clkbuf_clone_45, whose load read 36.4 ps against the 35 ps target,
# came 29.8 ps after the mean of all flops, 0.2 ps inside the port-register
# skew limit. Moving the copy instead lengthened the nets above it, and the
# repair ran out of rounds at 39.7 ps (runs/slice_clock_slew_01.rst).
set load_moves {}
proc move_load {driver iterm fraction} {
  set load [$iterm getInst]
  lassign [rect_um [$driver getBBox]] xl yl xh yh
  lassign [centre [load_points [list $iterm]]] x y
  set to_x [expr {($xl + $xh) / 2}]
  set to_y [expr {($yl + $yh) / 2}]
  place_at $load [expr {$x + $fraction * ($to_x - $x)}] [expr {$y + $fraction * ($to_y - $y)}]
  return [expr {hypot($to_x - $x, $to_y - $y) * $fraction}]
}
# A second repair in one session names its buffers after the first's
if {![info exists ::clock_repair_next]} {
  set ::clock_repair_next 0
}
set clock_repairs 0
set last_repair ""
for {set step 0} {$step < 120} {incr step} {
  set round [expr {$::clock_repair_next + $step}]
  lassign [worst_clock_net] slew inst loads
  if {$slew eq "" || $slew <= $clock_slew_target} break
  if {[list [$inst getName] $slew] eq $last_repair} {
    puts [format "clock slew: %.1f ps behind %s unchanged by the last repair, left" $slew [$inst getName]]
    break
  }
  set last_repair [list [$inst getName] $slew]
  set master [[$inst getMaster] getName]
  # The driver's output slew is read before each repair and again after the
  # parasitics estimate that follows it. Without those readings the loads'
  # slews read the same after a swap (in the release build the loop stopped
  # at once, with 84.8 ps behind clkbuf_leaf_1_clk_top_out); with them the
  # swap took that net to 72.9 ps (runs/slice_clock_slew_01.rst).
  set before [get_property [get_pins [$inst getName]/Y] slew_max]
  # A capped buffer of the tree builder with two loads or more is split at
  # once (below).
  set capped [expr {[info exists clock_upsize_cap] && $master eq $clock_upsize_cap &&
                    [string match clkbuf_* [$inst getName]] && [llength $loads] >= 2}]
  if {!$capped && [dict exists $clock_upsizes $master] && [dict get $clock_upsizes $master] ne $master} {
    set stronger [dict get $clock_upsizes $master]
    replace_cell [$inst getName] $stronger
    set action [format "%s to %s" $master $stronger]
    set new_drivers [list [$inst getName]]
  } elseif {[llength $loads] >= 2} {
    set moved [clone_driver $inst $loads $round]
    set action [format "(%s), %d of %d loads to a copy" $master $moved [llength $loads]]
    set new_drivers [list [$inst getName] clkbuf_clone_$round]
  } elseif {[string match clkbuf_* [[[lindex $loads 0] getInst] getName]] &&
            ![dict exists $load_moves [[[lindex $loads 0] getInst] getName]]} {
    set load [[lindex $loads 0] getInst]
    dict set load_moves [$load getName] 1
    set moved [move_load $inst [lindex $loads 0] $clock_load_move]
    set action [format "(%s), one load, %s moved %.1f um toward it" $master [$load getName] $moved]
    set new_drivers [list [$inst getName] [$load getName]]
  } else {
    halfway_buffer $inst [lindex $loads 0] $round
    set action [format "(%s), one load, buffer halfway" $master]
    set new_drivers [list [$inst getName] clkbuf_half_$round]
  }
  incr clock_repairs
  estimate_parasitics -placement
  set after [lmap name $new_drivers {format %.1f [get_property [get_pins $name/Y] slew_max]}]
  puts [format "clock slew: %.1f ps behind %s %s, output %.1f to %s ps" \
    $slew [$inst getName] $action $before [join $after /]]
  estimate_parasitics -placement
}
set ::clock_repair_next [expr {$::clock_repair_next + $step + 1}]
lassign [worst_clock_net] slew
puts [format "clock slew: %d repairs, worst %.1f ps in the placement estimate (target %.1f)" \
  $clock_repairs $slew $clock_slew_target]

