# CLOCK ARRIVALS BY ESTIMATE
# Run inside the flow's environment (flow/orfs.sh alb_slice run
# RUN_SCRIPT=... CLOCK_STAGE=cts|grt|final). Prints the mean, least and
# greatest clock arrival over the top's own registers and the arrival at each
# partition's clock pin, at the slow corner with the SDC's late derate, in the
# estimate that the flow's repair used at that stage: placement parasitics
# after the tree step, global-route parasitics after global route, and the
# extracted SPEF on the final layout. Comparing the stages shows how far each
# estimate placed the partitions against the top's registers.
# Fails when the stage is unknown or no register or partition pin is timed.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CLOCK_STAGE)
switch $stage {
  cts {
    load_design 4_cts.odb 4_cts.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  grt {
    load_design 5_1_grt.odb 5_1_grt.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
  final {
    load_design 6_final.odb 6_final.sdc
    set_propagated_clock [all_clocks]
    read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
    read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
  }
  default { error "clock estimate: unknown CLOCK_STAGE $stage" }
}
# The graph is built by a first timing query
report_worst_slack -max -digits 1
set sum 0.0
set count 0
set least 1e9
set greatest -1e9
foreach pin [get_pins -hierarchical */CLK] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match *DFF* $master] && ![string match SDF* $master]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} continue
  set sum [expr {$sum + $arrival}]
  incr count
  set least [expr {min($least, $arrival)}]
  set greatest [expr {max($greatest, $arrival)}]
}
if {$count == 0} {
  error "clock estimate: no top register clock pin is timed"
}
set mean [expr {$sum / $count}]
puts [format "clock estimate %s: %d top registers, mean %.1f ps (%.1f to %.1f)" \
  $stage $count $mean $least $greatest]
set partitions [get_cells -quiet {u_lane0 u_lane1 u_lane2 u_lane3 u_monitor}]
if {[llength $partitions] != 5} {
  error "clock estimate: found [llength $partitions] of the 5 partitions"
}
foreach cell $partitions {
  set name [get_full_name $cell]
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  puts [format "clock estimate %s: %-9s clock pin %.1f ps, %.1f ps from the top registers' mean" \
    $stage $name $arrival [expr {$arrival - $mean}]]
}
