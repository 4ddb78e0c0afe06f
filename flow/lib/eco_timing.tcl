source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/common.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Extraction drops the router's patches from the database, so it runs in a
# session of its own that writes only the SPEF. One set of rules serves both
# corners.
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
  $::env(FLOW_LIB)/eco_extract.tcl >@ stdout 2>@ stderr
set spef $::env(RESULTS_DIR)/5_4_eco.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
set slew_before [sta::max_slew_violation_count]
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts "eco: $slew_before pins over their slew limit"
foreach corner {slow fast} {
  lassign [worst_slew $corner] pin limit slew
  puts [format "eco: worst slew at %s before the ECO %.1f ps of %.1f (%s)" $corner $slew $limit $pin]
}

# SIGNAL NETS NEAR THE SLEW LIMIT ON EXTRACTED PARASITICS
# The repair further down works on global-route estimates. On monitor_final_04
# it left a 93-pin scan-enable net whose routed wire gave 336.6 ps of slew at
# FF against the 320 ps limit, where the estimate had read it as met, and the
# slice had 14 nets of fewer than eight loads that the extraction read near
# their limit after it (slice_final_05). Here every signal net with a pin
# within ECO_SPLIT_MARGIN percent of its limit on the extracted parasitics is
# split, whatever its load count. Its loads are divided in two at the median
# of the longer side of their bounding box, and each half gets a buffer of its
# own at its centre. A single load gets one buffer halfway along its wire.
set split_margin [expr {$::env(ECO_SPLIT_MARGIN) / 100.0}]
set split_buffer $::env(ECO_SPLIT_BUFFER)
sta::with_output_to_variable slew_report {
  report_check_types -max_slew -max_count 2000 -digits 2
}
# Names hold brackets, which get_pins reads as patterns
proc eco_pin {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
  if {[llength $pin] != 1} {
    error "eco: pin $name matched [llength $pin] pins"
  }
  return $pin
}
set near_nets {}
set parsed 0
foreach line [split $slew_report "\n"] {
  set words [regsub {\s*\((VIOLATED|MET)\)\s*$} [string trim $line] {}]
  if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$} $words -> pin_name limit slew slack]} continue
  incr parsed
  if {$slew < (1.0 - $split_margin) * $limit} continue
  set net [get_nets -of_objects [eco_pin $pin_name]]
  if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
  dict set near_nets [get_full_name $net] $net
}
# A report that gave no pins is a fault in this script, not a clean design
if {!$parsed} {
  error "eco: no pin read from the slew report"
}
puts "eco: [dict size $near_nets] signal nets within $::env(ECO_SPLIT_MARGIN)% of their slew limit"

# HOLD ON EXTRACTED PARASITICS
# Where ECO_HOLD_TARGET is set (ps), every endpoint whose hold slack on the
# extracted parasitics reads under it gets a chain of ECO_HOLD_BUFFER cells
# in front of its pin, one for each ECO_HOLD_STEP ps short, provided its
# setup slack there covers ECO_HOLD_SETUP_COST ps a cell. The tree step and
# global route can then repair hold to a smaller HOLD_SLACK_MARGIN, which
# covers most of what routing changes, and the few endpoints that routing
# takes under the target are mended here on the figures that sign-off reads
# (runs/hold_recovery_01.rst).
set hold_fixes {}
if {[info exists ::env(ECO_HOLD_TARGET)] && $::env(ECO_HOLD_TARGET) ne ""} {
  set hold_target $::env(ECO_HOLD_TARGET)
  set hold_step $::env(ECO_HOLD_STEP)
  set setup_cost $::env(ECO_HOLD_SETUP_COST)
  # A path end from one search is freed by the next, so the ends are read
  # first and their setup afterwards
  set short_ends {}
  foreach end [find_timing_paths -path_delay min -slack_max $hold_target \
                 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [$end pin]
    lappend short_ends [list $pin [get_property $end slack] [$pin is_top_level_port]]
  }
  set skipped 0
  foreach short $short_ends {
    lassign $short pin slack is_port
    set pin_name [get_full_name $pin]
    if {$is_port} {
      incr skipped
      continue
    }
    set count [expr {int(ceil(($hold_target - $slack) / double($hold_step)))}]
    set setup_ends [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    set setup [expr {[llength $setup_ends] ? [get_property [lindex $setup_ends 0] slack] : 1e9}]
    if {$setup < $count * $setup_cost} {
      puts [format "eco: hold %.1f ps at %s left, setup %.1f ps there" $slack $pin_name $setup]
      incr skipped
      continue
    }
    lappend hold_fixes [list $pin $count $slack]
  }
  puts [format "eco: %d endpoints under %.1f ps of hold on the extracted parasitics, %d to mend, %d left" \
    [llength $short_ends] $hold_target [llength $hold_fixes] $skipped]
}

# HOLD BUFFERS IN SURPLUS
# Where ECO_HOLD_RECOVER_MARGIN is set (ps), hold buffers with that much slack
# beyond their own delay on the extracted parasitics are candidates, taken out
# after the repair below if the estimate agrees (flow/lib/hold_recover.tcl).
source $::env(FLOW_LIB)/hold_recover.tcl
set recover_candidates {}
if {[info exists ::env(ECO_HOLD_RECOVER_MARGIN)] && $::env(ECO_HOLD_RECOVER_MARGIN) ne ""} {
  set recover_margin $::env(ECO_HOLD_RECOVER_MARGIN)
  set recover_candidates [hold_recover_candidates $recover_margin]
  puts [format "eco: %d hold buffers with %.1f ps or more beyond their delay on the extracted parasitics" \
    [llength $recover_candidates] $recover_margin]
}

proc finish {} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

if {$setup_before >= 0 && $hold_before >= 0 && $slew_before == 0 && [dict size $near_nets] == 0 &&
    ![llength $hold_fixes] && ![llength $recover_candidates]} {
  puts "eco: timing met on the routed database, nothing to repair"
  finish
}

# CELLS BEFORE THE REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# The router keeps every wire that the repair leaves alone. Nets of new,
# resized or moved cells lose their wires and are routed again.
# The repair works on the global route's estimate, since the resizer cannot
# update extracted parasitics. On the lane the extraction read 22 ps more
# setup and up to 12% more slew than that estimate (lane_final_01), so the
# repair aims at margins that cover both.
set eco_setup_margin 25
set eco_slew_margin 20
remove_fillers
global_route -start_incremental
# The surplus hold buffers go first, judged on the extracted parasitics, so
# that the repair below judges hold without them and puts back any that its
# estimate finds short. Taken out once the estimate was made, they left the
# resizer's parasitics inconsistent (EST-0104 at the next insert_buffer).
set recovered {}
if {[llength $recover_candidates]} {
  set recovered [hold_recover_remove $recover_candidates $recover_margin]
}
estimate_parasitics -global_routing
# Split the nets found near their slew limit above. The buffers go in inside
# the incremental route, like the repair's own, so that their nets get global
# routes on demand. The placer's grid is set up first, by a legalisation that
# moves nothing on the routed database, since placing the buffers needs it.
set split_count 0
if {[dict size $near_nets]} {
  detailed_placement
}
dict for {name net} $near_nets {
  set loads {}
  set clocked 0
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    # Clock nets keep their tree: the tree's own check holds them far under
    # the limit, so one here would be a fault to look at, not to split
    if {[llength [get_property $pin clocks]]} {
      set clocked 1
    }
    lappend loads $pin
  }
  if {$clocked} {
    puts "eco: $name drives clock pins, not split"
    continue
  }
  if {[llength $loads] == 1} {
    set db_net [sta::sta_to_db_net $net]
    set boxes {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend boxes [[$iterm getInst] getBBox]
      }
    }
    foreach bterm [$db_net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    if {[llength $boxes] != 1} {
      error "eco: $name has [llength $boxes] drivers"
    }
    lappend boxes [[sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]] getBBox]
    set ends {}
    foreach box $boxes {
      lappend ends [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lassign $ends x0 y0 x1 y1
    set location [list [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]]
    insert_buffer -buffer_cell $split_buffer -load_pins $loads -location $location \
      -buffer_name eco_split_${split_count}_0 -net_name eco_split_${split_count}_0
    puts "eco: $name gets $split_buffer halfway to its single load"
    incr split_count
    continue
  }
  set points {}
  foreach pin $loads {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set part 0
  foreach group [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    set sx 0
    set sy 0
    set pins {}
    foreach p $group {
      incr sx [lindex $p 0]
      incr sy [lindex $p 1]
      lappend pins [lindex $p 2]
    }
    set n [llength $group]
    set location [list [expr {$sx / $n / 1000.0}] [expr {$sy / $n / 1000.0}]]
    insert_buffer -buffer_cell $split_buffer -load_pins $pins -location $location \
      -buffer_name eco_split_${split_count}_$part -net_name eco_split_${split_count}_$part
    incr part
  }
  puts "eco: $name split in two behind $split_buffer ([llength $loads] loads)"
  incr split_count
}
puts "eco: $split_count nets split"

# The hold chains, each cell placed at its endpoint's cell and legalized with
# the repair's cells
if {[llength $hold_fixes] && ![dict size $near_nets]} {
  detailed_placement
}
set hold_cells 0
foreach fix $hold_fixes {
  lassign $fix pin count slack
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin -location $location \
      -buffer_name eco_hold_${hold_cells} -net_name eco_hold_${hold_cells}
    incr hold_cells
  }
}
if {[llength $hold_fixes]} {
  puts "eco: $hold_cells hold cells in front of [llength $hold_fixes] endpoints"
}
# Where ECO_KEEP_HOLD_BUFFERS is 1, the hold buffers are kept from the slew
# and setup repairs, which would otherwise swap them to a faster VT. In a
# slice trial the setup repair took six RVT hold buffers on cfg_in_last to
# SLVT for a setup path that shares them; the hold repair after it could not
# mend u_decoder.in_last within setup, and sign-off read -2.3 ps of hold
# there (runs/partition_recovery_01.rst).
set kept_hold_buffers {}
if {[info exists ::env(ECO_KEEP_HOLD_BUFFERS)] && $::env(ECO_KEEP_HOLD_BUFFERS) eq "1"} {
  set kept_hold_buffers [concat [get_cells -quiet hold*] [get_cells -quiet eco_hold_*]]
  if {![llength $kept_hold_buffers]} {
    error "eco: ECO_KEEP_HOLD_BUFFERS is set and no hold buffer was found"
  }
  set_dont_touch $kept_hold_buffers
  puts "eco: [llength $kept_hold_buffers] hold buffers kept from the slew and setup repairs"
}
set ::env(SLEW_MARGIN) $eco_slew_margin
repair_design_helper
set ::env(SETUP_SLACK_MARGIN) $eco_setup_margin
repair_timing_helper -setup
if {[llength $kept_hold_buffers]} {
  unset_dont_touch $kept_hold_buffers
}
repair_timing_helper -hold
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# Nets that lost a hold buffer keep their cells, so they are named here
dict for {name net} $recovered {
  dict set touched $name $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
# New buffers can leave a little overflow, which detailed routing clears
global_route -end_incremental -allow_congestion
global_connect

# DETAILED ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
# The router can stop on a pin that it finds no access to (DRT-1231), on a
# net that the ECO did not touch. The nets of that pin's cell then lose their
# wires and the route runs again, up to three times.
set route_log [file join $::env(LOG_DIR) [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "5_4_eco"}].log]
set attempt 1
while {[catch {detailed_route {*}$route_args} route_error]} {
  if {![string match *DRT-1231* $route_error] || $attempt == 3} {
    error $route_error
  }
  set log [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
  close $log
  set cleared 0
  global_route -start_incremental
  foreach {line pin} $pins {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name after $route_error"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  global_route -end_incremental -allow_congestion
  puts "eco: $route_error, $cleared nets of [expr {[llength $pins] / 2}] cells routed again"
  incr attempt
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
finish
