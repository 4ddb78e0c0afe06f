# CLOCK GATES SPLIT BY PLACE
# Sourced after global placement where CLOCK_GATE_MAX_FLOPS is set. Synthesis
# gives one clock gate to each enable, however many registers share it
# (flow/lib/synth_clock_gates.tcl): the monitor's sweep marks, 1,024 flops over
# four banks, hung on one gate. The tree builder then grew a deep tree under
# that gate and delayed every other register to match it, and the registers'
# clock arrivals spread over 70 ps instead of 22 (runs/monitor_utilization_02.rst).
# Here every gate with more than CLOCK_GATE_MAX_FLOPS registers is split: its
# registers are halved across the longer side of their bounding box until
# each group is small enough, and each group gets a copy of the gate, with the
# same clock, enable and test enable, placed at the group's centre. Detailed
# placement legalizes the copies.
source $::env(FLOW_LIB)/common.tcl
set block [ord::get_db_block]
set limit $::env(CLOCK_GATE_MAX_FLOPS)

proc gate_split_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves a list of {iterm x y} across the longer side of its bounding box
proc gate_split_groups {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [gate_split_groups [lrange $sorted $half end] $limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set split 0
set added 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] eq $gate} continue
    if {![[[$iterm getInst] getMaster] isSequential]} {
      error "gate_split: [[$iterm getInst] getName] on [$gated_net getName] is not a register"
    }
    lappend sinks [concat [list $iterm] [gate_split_location $iterm]]
  }
  if {[llength $sinks] <= $limit} continue
  set groups [gate_split_groups $sinks $limit]
  set pins {}
  foreach pin {CLK ENA SE} {
    dict set pins $pin [[$gate findITerm $pin] getNet]
  }
  set number 0
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    if {$number == 0} {
      # The first group keeps the gate and its net
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$number"]
      dict for {pin net} $pins {
        [$copy findITerm $pin] connect $net
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_split$number"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr added
    }
    $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] \
                      [expr {$y - [[$copy getMaster] getHeight] / 2}]
    $copy setPlacementStatus PLACED
    incr number
  }
  puts "clock gates: [$gate getName] split into [llength $groups] for [llength $sinks] registers"
  incr split
}
puts "clock gates: $split of [llength $gates] split, $added copies added, at most $limit registers a gate"
