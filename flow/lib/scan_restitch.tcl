# SCAN ORDER BY CLOCK LEAF
# The chains are stitched by location before the tree exists, so a chain
# crosses from one leaf buffer to another every few flops. Each crossing sees
# the skew between two leaves and the derates on their own branches, and
# nearly every crossing took hold buffers: 1,063 of the lane's 1,084 buffered
# scan inputs were fed from a flop on another leaf (runs/hold_classes_01.rst).
# Here each chain keeps its ends, the flops are grouped by the buffer that
# drives their clock pins, and a chain changes leaf about once for each leaf
# that it visits.
set block [ord::get_db_block]

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The scan input or the buffer that a net feeds next along the chain
proc restitch_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A" && ![$iterm isOutputSignal]} {
      lappend found [list buffer $inst]
    }
  }
  return $found
}

# Whether a net reaches a scan input or scan_out, through buffers only
proc restitch_leads {net out_port depth} {
  if {[lsearch -exact [$net getBTerms] $out_port] >= 0} {
    return 1
  }
  foreach entry [restitch_next $net] {
    lassign $entry kind inst
    if {$kind eq "flop"} {
      return 1
    }
    set output [[$inst findITerm Y] getNet]
    if {$depth > 0 && $output ne "NULL" && [restitch_leads $output $out_port [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# Remove buffers left with no load, and their nets
proc restitch_prune {buffers} {
  set removed 0
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  return $removed
}

proc flop_centre {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Manhattan length of a chain through its flops, in um
proc chain_length {flops} {
  set total 0.0
  set previous ""
  foreach flop $flops {
    set centre [flop_centre $flop]
    if {$previous ne ""} {
      set total [expr {$total + abs([lindex $centre 0] - [lindex $previous 0]) + abs([lindex $centre 1] - [lindex $previous 1])}]
    }
    set previous $centre
  }
  return $total
}

proc clock_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan: [$flop getName] has no clock"
  }
  set driver [restitch_driver $net]
  if {$driver eq ""} {
    return [$net getName]
  }
  return [$driver getName]
}

set chains {}
set leaf_of {}
set crossings_before 0
set wire_before 0.0
set wire_after 0.0
set crossings_after 0
set flop_count 0
set pruned 0
foreach bit $::env(SCAN_CHAIN_BITS) {
  set in_port [$block findBTerm "scan_in\[$bit\]"]
  set out_port [$block findBTerm "scan_out\[$bit\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan: no ports for chain $bit"
  }

  # WALK THE CHAIN
  # From scan_in, past its port buffer, through any buffers that placement
  # put on the scan nets, to the buffer that drives scan_out.
  set net [$in_port getNet]
  set head ""
  set flops {}
  set buffers {}
  set out_buffer ""
  while {1} {
    set next [restitch_next $net]
    set next_flops [lsearch -all -inline -index 0 $next flop]
    set next_buffers [lsearch -all -inline -index 0 $next buffer]
    if {[llength $next_flops] > 1} {
      error "scan: net [$net getName] feeds [llength $next_flops] scan inputs"
    }
    if {[llength $next_flops]} {
      if {$head eq ""} {
        set head $net
      }
      set flop [lindex $next_flops 0 1]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
      continue
    }
    # A buffer on the way: the port buffer, a repair buffer, or the one
    # that drives scan_out
    set step ""
    foreach entry $next_buffers {
      set buffer [lindex $entry 1]
      set output [[$buffer findITerm Y] getNet]
      if {$output eq "NULL"} continue
      if {[lsearch -exact [$output getBTerms] $out_port] >= 0} {
        set out_buffer $buffer
      } elseif {[restitch_leads $output $out_port 8]} {
        set step $buffer
      }
    }
    if {$step eq ""} break
    if {$head ne ""} {
      lappend buffers $step
    }
    set net [[$step findITerm Y] getNet]
  }
  if {![llength $flops] || $out_buffer eq ""} {
    error "scan: chain $bit could not be followed from scan_in to scan_out"
  }

  dict set chains $bit [list $head $out_buffer $flops $buffers]
  incr flop_count [llength $flops]
}

# LEAVES TO CHAINS
# A leaf split between chains costs a crossing in each, so all its flops go
# to the chain that held most of them.
set votes {}
dict for {bit chain} $chains {
  lassign $chain head out_buffer flops buffers
  set wire_before [expr {$wire_before + [chain_length $flops]}]
  set previous ""
  foreach flop $flops {
    set leaf [clock_leaf $flop]
    dict set leaf_of $flop $leaf
    if {[dict exists $votes $leaf $bit]} {
      dict set votes $leaf $bit [expr {[dict get $votes $leaf $bit] + 1}]
    } else {
      dict set votes $leaf $bit 1
    }
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings_before
    }
    set previous $leaf
  }
}
# Leaves held most firmly by one chain go first. A leaf goes to the chain
# with most of its flops that still has room under SCAN_CHAIN_LIMIT, else to
# the next one. A leaf that fits whole nowhere is shared out over the chains
# with room, those with most of its flops first.
set limit $::env(SCAN_CHAIN_LIMIT)
set load {}
dict for {bit chain} $chains {
  dict set load $bit 0
}
set leaf_flops {}
dict for {bit chain} $chains {
  foreach flop [lindex $chain 2] {
    dict lappend leaf_flops [dict get $leaf_of $flop] $flop
  }
}
set ranked {}
dict for {leaf counts} $votes {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set best [tcl::mathfunc::max {*}[dict values $counts]]
  lappend ranked [list $leaf [expr {double($best) / $total}] $total]
}
set target_of {}
set split_leaves 0
foreach entry [lsort -real -decreasing -index 1 [lsort -integer -decreasing -index 2 $ranked]] {
  lassign $entry leaf share total
  set choices [lsort -integer -decreasing -stride 2 -index 1 [dict get $votes $leaf]]
  set chosen ""
  foreach {bit count} $choices {
    if {[dict get $load $bit] + $total <= $limit} {
      set chosen $bit
      break
    }
  }
  set flops [dict get $leaf_flops $leaf]
  if {$chosen ne ""} {
    foreach flop $flops {
      dict set target_of $flop $chosen
    }
    dict incr load $chosen $total
    continue
  }
  incr split_leaves
  set order [concat [lmap {bit count} $choices {set bit}] [dict keys $load]]
  foreach bit $order {
    while {[llength $flops] && [dict get $load $bit] < $limit} {
      dict set target_of [lindex $flops 0] $bit
      set flops [lrange $flops 1 end]
      dict incr load $bit
    }
  }
  if {[llength $flops]} {
    error "scan: [llength $flops] flops of $leaf fit in no chain under $limit"
  }
}

# REORDER
# Leaves follow in the order in which the chain first reached them, and each
# leaf's flops run nearest first from the last flop placed. A greedy tour over
# the leaves left long jumps at its end, which cost 100 ps of setup before the
# repair on the lane.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc tour {leaves groups start} {
  set order {}
  set here $start
  foreach leaf $leaves {
    set left [dict get $groups $leaf]
    while {[llength $left]} {
      set nearest 0
      set gap ""
      for {set index 0} {$index < [llength $left]} {incr index} {
        set this [distance $here [flop_centre [lindex $left $index]]]
        if {$gap eq "" || $this < $gap} {
          set gap $this
          set nearest $index
        }
      }
      set flop [lindex $left $nearest]
      set left [lreplace $left $nearest $nearest]
      lappend order [list $leaf $flop]
      set here [flop_centre $flop]
    }
  }
  return $order
}

set members {}
set leaf_order {}
dict for {bit chain} $chains {
  foreach flop [lindex $chain 2] {
    set leaf [dict get $leaf_of $flop]
    set target [dict get $target_of $flop]
    if {$target eq $bit && [lsearch -exact [dict get [dict merge [list $bit {}] $leaf_order] $bit] $leaf] < 0} {
      dict lappend leaf_order $bit $leaf
    }
    dict set members $target $leaf [concat [expr {[dict exists $members $target $leaf] ?
      [dict get $members $target $leaf] : {}}] [list $flop]]
  }
}
# A leaf shared out may reach a chain where it never stood; it goes last there
dict for {bit groups} $members {
  foreach leaf [dict keys $groups] {
    if {[lsearch -exact [dict get [dict merge [list $bit {}] $leaf_order] $bit] $leaf] < 0} {
      dict lappend leaf_order $bit $leaf
    }
  }
}

# RESTITCH
# Scan inputs move to the new order. Buffers that placement left on the old
# scan-only nets lose their loads and are removed.
dict for {bit chain} $chains {
  foreach flop [lindex $chain 2] {
    [$flop findITerm SI] disconnect
  }
}
set lengths {}
dict for {bit chain} $chains {
  lassign $chain head out_buffer flops buffers
  set order [tour [dict get $leaf_order $bit] [dict get $members $bit] [flop_centre [lindex $flops 0]]]
  if {[llength $order] > $::env(SCAN_CHAIN_LIMIT)} {
    error "scan: chain $bit would hold [llength $order] flops, over $::env(SCAN_CHAIN_LIMIT)"
  }
  lappend lengths [llength $order]
  set wire_after [expr {$wire_after + [chain_length [lmap entry $order {lindex $entry 1}]]}]
  set net $head
  set previous ""
  foreach entry $order {
    lassign $entry leaf flop
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings_after
    }
    set previous $leaf
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$flop getName]"]
      [$flop findITerm QN] connect $net
    }
  }
  set out_input [$out_buffer findITerm A]
  $out_input disconnect
  $out_input connect $net
  incr pruned [restitch_prune $buffers]
}

# Scan-only nets of flops that now feed nothing
foreach net [$block getNets] {
  if {[string match scan_* [$net getName]] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    [lindex [$net getITerms] 0] disconnect
    odb::dbNet_destroy $net
  }
}
puts "scan: $flop_count flops regrouped by clock leaf into chains of [join $lengths {, }], $split_leaves leaves shared between chains, leaf changes along the chains $crossings_before before and $crossings_after after, [format %.0f $wire_before] um of chain before and [format %.0f $wire_after] um after, $pruned scan buffers removed"
