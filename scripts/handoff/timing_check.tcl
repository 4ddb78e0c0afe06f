source [file join [file dirname [info script]] common.tcl]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# VIEWS OF THE LEVEL
read_libraries $corner
quietly netlist {read_verilog $out/$level.v}
quietly link {link_design $level}
quietly parasitics {read_spef $out/$level.spef}
puts "read: $out/$level.v"
puts "read: $out/$level.spef"

# UNANNOTATED DRIVERS
# Only a driver without a load may lack parasitics: an unread input port, or
# the output of a load cell that the tree builder added.
proc has_load {pin} {
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set pins [$net pin_iterator]
  set loads 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [sta::pin_direction $other] in {input bidirect}} {
      incr loads
    }
  }
  $pins finish
  set terms [$net term_iterator]
  while {[$terms has_next]} {
    set port_pin [[$terms next] pin]
    if {$port_pin ne $pin && [sta::pin_direction $port_pin] in {output bidirect}} {
      incr loads
    }
  }
  $terms finish
  return $loads
}

set report [quietly annotation {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
  error "no count of unannotated drivers in the report"
}
set expected 0
foreach line [split $report \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "unannotated driver $name not found in the netlist"
  }
  if {[has_load $pin]} {
    error "driver $name has loads but no parasitics"
  }
  incr expected
}
if {$expected != $unannotated} {
  error "$unannotated unannotated drivers counted, $expected listed"
}
if {![regexp {Found 0 partially unannotated drivers} $report]} {
  error "partially annotated drivers in $out/$level.spef"
}

# CONSTRAINTS OF THE MODE
set sdc $out/${level}_$mode.sdc
check_self_contained $sdc
quietly constraints {read_sdc $sdc}
check_port_delays $sdc
puts "read: $sdc"
quietly setup {check_setup -unconstrained_endpoints -no_clock -loops}

# PATHS
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
  error "no constrained path: setup $setup, hold $hold"
}
puts [format "RESULT %s %s %s setup %.1f hold %.1f unannotated %d" $level $mode $corner $setup $hold $unannotated]
