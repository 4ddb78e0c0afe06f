source [file join [file dirname [info script]] load_levels.tcl]

# MINIMUM INPUT BUDGETS OF A PARTITION, MEASURED IN FLAT TIMING
# A partition's input ports carry a minimum input delay counted from the mean
# clock arrival at its registers (constraints/LEVEL.sdc, doc/budgets.rst).
# This script reads, at FF in one mode, for every input pin of one instance of
# the partition, the worst hold path through the pin in flat timing (the
# slice with every partition's netlist and parasitics, as
# scripts/flat_timing.tcl reads it), and the hold slack of the same path from
# the partition's port to the same endpoint with the partition alone, under its
# own SDC. A hold slack grows one for one with the minimum input delay, so
#
#   external minimum delay = budget now + flat slack - slack alone
#
# is the minimum input delay under which the partition alone reads that path
# as flat timing does. By port group (the name without its index) it prints
# the worst pin's figures.
#
#   sta -no_splash -exit scripts/min_input_budget.tcl
#
# BUDGET_LEVEL (default alb_monitor), BUDGET_INSTANCE (default u_monitor),
# BUDGET_MODE (func or shift; default func), BUDGET_NOW (the level's minimum
# input delay now, ps; default 0), BUDGET_OUT (a CSV of every pin), and
# CHECK_ALB_SLICE, CHECK_ALB_LANE, CHECK_ALB_MONITOR as in
# scripts/flat_timing.tcl. A session that fails, or a pin timed in the flat
# session with no path alone, fails the script.
set level [env_or BUDGET_LEVEL alb_monitor]
set instance [env_or BUDGET_INSTANCE u_monitor]
set mode [env_or BUDGET_MODE func]
set budget_now [env_or BUDGET_NOW 0]
set corner FF
set work [file normalize [env_or CHECK_WORK $repo/build/support/min_input_budget]]

if {[info exists ::env(BUDGET_SESSION)]} {
  set session $::env(BUDGET_SESSION)
  set ::env(SIGNOFF_MODE) $mode
  read_corner $corner
  set stream [open $::env(BUDGET_FILE) w]
  if {$session eq "flat"} {
    set levels {}
    foreach module {alb_slice alb_lane alb_monitor} {
      lappend levels [concat $module [level_files $module]]
    }
    read_levels $levels $corner
    read_mode $repo/constraints/alb_slice.sdc
    foreach pin [get_pins $instance/*] {
      if {[get_property $pin direction] ne "input"} continue
      set name [get_full_name $pin]
      if {$name eq "$instance/clk"} continue
      set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1]
      if {![llength $ends]} continue
      set end [lindex $ends 0]
      set endpoint [get_full_name [$end pin]]
      # Paths that end inside the instance only: the partition alone has them
      if {[string first "$instance/" $endpoint] != 0} continue
      set port [string range $name [expr {[string length $instance] + 1}] end]
      set inner [string range $endpoint [expr {[string length $instance] + 1}] end]
      puts $stream [join [list $port [get_property $end slack] $inner] ,]
    }
  } else {
    lassign [level_files $level] netlist spef
    read_verilog $netlist
    link_design $level
    read_spef [string map [list CORNER $corner] $spef]
    read_mode $repo/constraints/$level.sdc
    set flat_file [open $::env(BUDGET_FLAT)]
    foreach line [split [string trim [read $flat_file]] \n] {
      lassign [split $line ,] port flat inner
      # by exact name: the names hold brackets, which a pattern would read
      set to [sta::find_pin $inner]
      if {$to eq "NULL"} {
        set to [sta::find_port [sta::top_instance] $inner]
      }
      if {$to eq "NULL"} {
        puts $stream [join [list $port none $inner] ,]
        continue
      }
      set ends [find_timing_paths -path_delay min -from [get_ports $port] -to $to -group_path_count 1]
      if {![llength $ends]} {
        puts $stream [join [list $port none $inner] ,]
        continue
      }
      puts $stream [join [list $port [get_property [lindex $ends 0] slack] $inner] ,]
    }
    close $flat_file
  }
  close $stream
  exit 0
}

# PARENT: the flat session, then the partition alone on the same endpoints
file mkdir $work
foreach session {flat alone} {
  set ::env(BUDGET_SESSION) $session
  set ::env(BUDGET_FILE) $work/${level}_${mode}_$session.csv
  set ::env(BUDGET_FLAT) $work/${level}_${mode}_flat.csv
  file delete $::env(BUDGET_FILE)
  if {[catch {exec sta -no_splash -threads 4 -exit [info script] >& $work/${level}_${mode}_$session.log}]
      || ![file exists $::env(BUDGET_FILE)]} {
    puts "min budget: the $session session failed (see $work/${level}_${mode}_$session.log)"
    exit 1
  }
}
unset ::env(BUDGET_SESSION)
foreach session {flat alone} {
  set stream [open $work/${level}_${mode}_$session.csv]
  foreach line [split [string trim [read $stream]] \n] {
    lassign [split $line ,] port slack inner
    dict set slacks $session $port [list $slack $inner]
  }
  close $stream
}
if {![info exists slacks] || ![dict exists $slacks flat]} {
  puts "min budget: no input pin of $instance timed in flat timing"
  exit 1
}

set groups {}
set rows {}
set failed 0
dict for {port entry} [dict get $slacks flat] {
  lassign $entry flat inner
  lassign [dict get $slacks alone $port] alone
  if {$alone eq "none"} {
    puts "min budget: $port to $inner has no path in $level alone"
    set failed 1
    continue
  }
  set external [expr {$budget_now + $flat - $alone}]
  regsub {\[[0-9]+\]$} $port {} group
  dict lappend groups $group [list $external $flat $alone $port $inner]
  lappend rows [list $port $inner $flat $alone $external]
}
puts [format "%-5s %-18s %5s %10s %10s %12s  %s" mode group pins flat_ps alone_ps external_ps worst_pin]
foreach group [lsort [dict keys $groups]] {
  set entries [lsort -real -index 0 [dict get $groups $group]]
  lassign [lindex $entries 0] external flat alone port inner
  puts [format "%-5s %-18s %5d %10.1f %10.1f %12.1f  %s to %s" $mode $group [llength $entries] \
    $flat $alone $external $port $inner]
}
set out [env_or BUDGET_OUT ""]
if {$out ne ""} {
  set stream [open $out w]
  puts $stream "port,endpoint,flat_ps,alone_ps,external_ps"
  foreach row $rows {
    puts $stream [join $row ,]
  }
  close $stream
}
exit $failed
