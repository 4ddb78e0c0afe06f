source [file join [file dirname [info script]] load_levels.tcl]

# CLOCK INSERTION DELAY FROM A LEVEL'S CLK PIN
# For doc/integration.rst: the mean, earliest and latest clock arrival at the
# flops of a level's final layout, each flop's arrival midway between early
# and late (the delay without the OCV derate, as the port budgets take it),
# grouped by partition instance, in the functional mode, one corner a session.
# SRAM clock pins and clock gates are not counted. The mean late arrival over
# every flop, which the own clock check takes, is printed too.
#
#   CHECK_TOP=alb_slice sta -no_splash -exit scripts/clock_insertion.tcl
#   CHECK_TOP=alb_lane CHECK_PARTITIONS= sta -no_splash -exit scripts/clock_insertion.tcl
#
# It fails when a corner's session fails or finds no flop with a clock arrival.
set top [env_or CHECK_TOP alb_slice]
set partitions [env_or CHECK_PARTITIONS [expr {$top eq "alb_slice" ? {alb_lane alb_monitor} : {}}]]
set sdc [env_or CHECK_SDC $repo/constraints/$top.sdc]
set work [file normalize [env_or CHECK_WORK $repo/build/support/clock_insertion/$top]]

if {![info exists ::env(CHECK_CORNER)]} {
  puts [format "%-6s %-12s %6s %8s %8s %8s" corner flops count mean_ps min_ps max_ps]
  set failed [run_sessions [info script] func {SS TT FF} $work]
  puts "clock insertion: [expr {$failed ? "FAIL" : "PASS"}]"
  exit $failed
}

set corner $::env(CHECK_CORNER)
read_corner $corner
set levels {}
foreach level [concat $top $partitions] {
  lappend levels [concat $level [level_files $level]]
}
read_levels $levels $corner
read_mode $sdc
sta::worst_slack_cmd max

proc late_arrival {pin} {
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL"} {
      return [sta::time_sta_ui [$path arrival]]
    }
  }
  return ""
}

set groups {}
set late {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match {[SD]*F*} [get_property $cell ref_name]]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times clk]} {
    continue
  }
  set mid [sta::time_sta_ui [lindex [dict values [dict get $times clk]] 0]]
  set name [get_full_name $pin]
  dict lappend groups all $mid
  if {[llength $partitions]} {
    set group top
    regexp {^(u_[a-z]+[0-9]*)/} $name -> group
    dict lappend groups $group $mid
  }
  lappend late [late_arrival $pin]
}
if {![dict exists $groups all]} {
  error "no flop has a clock arrival"
}
dict for {group times} $groups {
  set sorted [lsort -real $times]
  puts [format "RESULT %-6s %-12s %6d %8.1f %8.1f %8.1f" $corner $group [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $sorted 0] [lindex $sorted end]]
}
puts [format "RESULT %-6s mean late arrival over every flop %.1f ps" $corner \
  [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
puts "RESULT pass $corner"
