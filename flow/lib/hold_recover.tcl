# HOLD BUFFERS THAT ROUTING LEFT IN SURPLUS
# The tree step and global route insert hold buffers (holdN) until every
# endpoint reads HOLD_SLACK_MARGIN ps of hold in their estimates. Routed wires
# then add delay, so some of those buffers are no longer needed. A buffer is
# taken out where the worst hold slack through it, less its own delay at the
# fast corner, still reads ECO_HOLD_RECOVER_MARGIN ps or more on the extracted
# parasitics, judged again just before each buffer goes, so that the buffers
# of one chain are not all counted against the same slack. A net that lost a
# buffer keeps its extracted parasitics, which miss the wire to the moved
# loads, so later judgements read its paths short rather than long. The ECO's
# hold repair runs afterwards on the global-route estimate and puts back any
# buffer that it finds short. Only buffers on paths between
# the level's own registers and SRAMs are taken: a buffer on a path from an
# input port or to an output port would change the partition's timing view
# by its whole delay, against which the top repairs hold at that pin.
# On lane_final_08 (extracted, flow mode, FF) 27 of the 843 hold buffers had
# 18 ps or more of slack beyond their delay, 21 of them on no port path.

# Buffers with their surplus in ps, largest first, on the parasitics loaded
proc hold_recover_candidates {margin} {
  set found {}
  foreach cell [get_cells -quiet hold*] {
    set name [get_full_name $cell]
    if {![string match BUF* [get_property $cell ref_name]]} continue
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set surplus [hold_recover_surplus $name]
    if {$surplus < $margin} continue
    set port_paths [concat \
      [find_timing_paths -path_delay min_max -through $output -from [all_inputs] -group_path_count 1] \
      [find_timing_paths -path_delay min_max -through $output -to [all_outputs] -group_path_count 1]]
    if {[llength $port_paths]} continue
    lappend found [list $name $surplus]
  }
  return [lsort -real -decreasing -index 1 $found]
}

# Worst hold slack through the buffer's output less its delay, in ps. A
# buffer that no timed path passes has no slack to judge, and stays.
proc hold_recover_surplus {name} {
  set output [get_pins $name/Y]
  set slack [get_property $output slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e6} {
    return -1e9
  }
  set edge [get_timing_edges -from [get_pins $name/A] -to $output]
  if {[llength $edge] != 1} {
    error "hold_recover: $name has [llength $edge] arcs from A to Y"
  }
  set delay [expr {max([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
  return [expr {$slack - $delay}]
}

# Takes out each candidate that still has the margin, by moving its loads onto its input net. The resizer's
# remove_buffers refused every one of them on the lane (RSZ-0097, "not a
# buffer, feedthrough port buffer, or is constrained"), with no SDC line on
# them, so the netlist is edited here. Returns the odb nets that lost a
# buffer, to be routed again.
proc hold_recover_remove {candidates margin} {
  set block [ord::get_db_block]
  set nets {}
  set removed 0
  foreach candidate $candidates {
    lassign $candidate name extracted
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "hold_recover: $name is gone before its removal"
    }
    set surplus [hold_recover_surplus $name]
    if {$surplus < $margin} {
      puts [format "hold_recover: %s kept, %.1f ps beyond its delay now (%.1f at the start)" \
        $name $surplus $extracted]
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] || [llength [$in_net getBTerms]]} {
      error "hold_recover: $name is not a buffer between two internal nets"
    }
    set in_name [$in_net getName]
    set out_name [$out_net getName]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads [$iterm getName]
      }
    }
    if {![llength $loads]} {
      error "hold_recover: $name drives nothing"
    }
    set sta_in [get_nets $in_name]
    set sta_out [get_nets $out_name]
    foreach load $loads {
      set pin [get_pins $load]
      disconnect_pin $sta_out $pin
      connect_pin $sta_in $pin
    }
    delete_instance [get_cells $name]
    delete_net $sta_out
    if {[$block findInst $name] ne "NULL" || [$block findNet $out_name] ne "NULL"} {
      error "hold_recover: $name or $out_name is still in the database"
    }
    foreach load $loads {
      if {[[[$block findITerm $load] getNet] getName] ne $in_name} {
        error "hold_recover: $load is not on $in_name after the removal of $name"
      }
    }
    dict set nets $in_name [$block findNet $in_name]
    puts [format "hold_recover: %s removed, %.1f ps beyond its delay now (%.1f at the start)" \
      $name $surplus $extracted]
    incr removed
  }
  puts "hold_recover: $removed of [llength $candidates] candidate hold buffers removed"
  return $nets
}
