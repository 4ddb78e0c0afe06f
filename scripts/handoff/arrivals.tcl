source [file join [file dirname [info script]] common.tcl]
set corner $::env(HANDOFF_CORNER)

# NETLIST
read_design $corner
quietly constraints {read_sdc [model_constraints $work/arrivals_$corner.sdc]}

# CLOCK-TO-OUTPUT
# Arrivals at every output under a light load and without derates, which the
# model must reproduce. The loads go on before the first query, since the
# timer keeps each net's reduced parasitics from then on.
unset_timing_derate
set outputs [get_ports -filter "direction==output" *]
set_load -pin_load 1.44 $outputs
set stream [open $work/arrivals_$corner.txt w]
foreach port $outputs {
  foreach edge {rise fall} {
    set path [find_timing_paths -${edge}_to $port -path_delay max]
    if {[llength $path]} {
      puts $stream [format "%s %s %.2f" [get_full_name $port] $edge [expr {[$path data_arrival_time] * 1e12}]]
    }
  }
}
close $stream
puts "arrivals: $work/arrivals_$corner.txt"
