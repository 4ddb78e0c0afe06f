source [file join [file dirname [info script]] common.tcl]
set mode $::env(HANDOFF_MODE)

# DESIGN
# All three corners are loaded, so that the register that the port budgets
# count from is the one nearest the mean clock arrival at every corner.
set corners {slow typical fast}
read_libraries $corners
read_db $::env(HANDOFF_RESULTS)/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $out/$level.spef
}

# PROJECT CONSTRAINTS IN THE MODE
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $repo/constraints/$level.sdc

# RESOLVED CONSTRAINTS
set written $work/${level}_$mode.written.sdc
write_sdc -no_timestamp -digits 4 $written

# Each corner holds its own copy of an SRAM's library, so write_sdc gives
# their derates once a corner. Repeated lines are dropped.
set stream [open $written]
set lines {}
set seen {}
foreach line [split [string trimright [read $stream] \n] \n] {
  if {[string match set_* $line] && [dict exists $seen $line]} {
    continue
  }
  dict set seen $line 1
  lappend lines $line
}
close $stream

# Every time in the file is in ps and every capacitance in fF, as in the kit's
# Liberty, and write_sdc does not say so.
set at [lsearch -regexp $lines {^current_design }]
if {$at < 0} {
  error "$written has no current_design"
}
set lines [linsert $lines [expr {$at + 1}] "set_units -time ps -capacitance fF"]

# CHECKED COPY
set resolved $work/${level}_$mode.resolved.sdc
set stream [open $resolved w]
puts $stream [join $lines \n]
close $stream
check_self_contained $resolved
check_port_delays $resolved
file rename -force $resolved $out/${level}_$mode.sdc
puts "constraints: $out/${level}_$mode.sdc"
