source [file join [file dirname [info script]] common.tcl]
source $repo/scripts/load_levels.tcl
set corner $::env(HANDOFF_CORNER)

# FLAT DESIGN
# The slice's model is written over the partitions' own netlists and
# parasitics, read once for each instance, so that it holds their real paths
# and clock trees rather than their models.
read_libraries $corner 0
set levels [list [list $level $out/$level.v $out/$level.spef]]
foreach partition $partitions {
  lappend levels [list $partition $handoff/$partition/$partition.v $handoff/$partition/$partition.spef]
}
quietly levels {read_levels $levels $corner}

# CONSTRAINTS
# The shift mode leaves scan_en free and holds nothing constant, so the model
# keeps the scan arcs as well as the functional ones. The clock port loses its
# driving cell, which write_timing_model would count into every arc.
set stream [open $out/${level}_shift.sdc]
set lines [split [read $stream] \n]
close $stream
set driver [lsearch -all -regexp $lines {^set_driving_cell .*\[get_ports \{clk\}\]$}]
if {[llength $driver] != 1} {
  error "[llength $driver] driving cells on clk in $out/${level}_shift.sdc, expected one"
}
set model_sdc $work/model_$corner.sdc
set stream [open $model_sdc w]
puts -nonewline $stream [join [lreplace $lines $driver $driver] \n]
close $stream
quietly constraints {read_sdc $model_sdc}

# MODEL
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
puts "model: $out/${level}_$corner.lib"
