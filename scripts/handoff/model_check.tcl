source [file join [file dirname [info script]] common.tcl]
set corner $::env(HANDOFF_CORNER)
set liberty $out/${level}_$corner.lib
set netlist $out/$level.v

# MODEL
quietly liberty {read_liberty $liberty}
puts "read: $liberty"
set cell [get_lib_cells -quiet ${level}_$corner/$level]
if {![llength $cell]} {
  error "$liberty has no cell ${level}_$corner/$level"
}

# PINS AGAINST THE NETLIST
set ports [netlist_ports $netlist]
set pins {}
foreach pin [get_lib_pins ${level}_$corner/$level/*] {
  if {![$pin is_bus]} {
    dict set pins [get_name $pin] [get_property $pin direction]
  }
}
foreach name [dict keys $ports] {
  if {![dict exists $pins $name] || [dict get $pins $name] ne [dict get $ports $name]} {
    error "port $name ([dict get $ports $name]) of $netlist is no such pin of $liberty"
  }
}
if {[dict size $pins] != [dict size $ports]} {
  error "$liberty has [dict size $pins] pins, $netlist [dict size $ports] ports"
}

# ARCS
set roles {}
set timed {}
foreach arcs [$cell timing_arc_sets] {
  dict incr roles [$arcs role]
  dict set timed [get_name [$arcs to]] 1
}
foreach role {setup hold {Reg Clk to Q} {min clock tree path} {max clock tree path}} {
  if {![dict exists $roles $role]} {
    error "$liberty has no $role arc"
  }
}
set untimed {}
foreach name [dict keys $ports] {
  if {![dict exists $timed $name]} {
    lappend untimed $name
  }
}

# WRAPPER
# One instance of the model with every pin on a port of the wrapper, timed
# at the functional period with the model's own clock tree
set declarations {}
set connections {}
set stream [open $netlist]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> direction name]} {
    lappend declarations [string trim $line]
    lappend connections ".$name\($name\)"
  }
}
close $stream
set wrapper $work/wrapper_$corner.v
set stream [open $wrapper w]
puts $stream "module handoff_wrapper ([join [lmap connection $connections {regsub {^\.(\S+)\(.*$} $connection {\1}}] {, }]);"
puts $stream "  [join $declarations "\n  "]"
puts $stream "  $level u_block ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
quietly wrapper {read_verilog $wrapper}
quietly link {link_design handoff_wrapper}
create_clock -name clk -period 833 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load -pin_load 1.44 [all_outputs]
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
  error "no path through the model: setup $setup, hold $hold"
}

# CLOCK-TO-OUTPUT AGAINST THE NETLIST
# Every output arrival through the model, clock tree included, within 2 ps of
# the netlist's under the same load
set reference $work/arrivals_$corner.txt
set stream [open $reference]
set compared 0
set worst 0.0
while {[gets $stream line] >= 0} {
  lassign $line name edge expected
  set path [find_timing_paths -${edge}_to [get_ports $name] -path_delay max]
  if {![llength $path]} {
    error "no $edge path to $name through the model, $expected ps in the netlist"
  }
  set difference [expr {[$path data_arrival_time] * 1e12 - $expected}]
  if {abs($difference) > abs($worst)} {
    set worst $difference
  }
  incr compared
}
close $stream
if {!$compared} {
  error "no arrivals in $reference"
}
if {abs($worst) > 2.0} {
  error [format "clock-to-output through the model differs from the netlist's by up to %.1f ps" $worst]
}
puts [format "RESULT %s %s model: %d pins, %d setup, %d hold, %d clock-to-output arcs, %d pins without an arc%s, %d output arrivals, worst %+.1f ps from the netlist" \
  $level $corner [dict size $pins] [dict get $roles setup] [dict get $roles hold] [dict get $roles {Reg Clk to Q}] \
  [llength $untimed] [expr {[llength $untimed] ? " ([lindex $untimed 0] first)" : ""}] $compared $worst]
