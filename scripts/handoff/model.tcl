source [file join [file dirname [info script]] common.tcl]
set corner $::env(HANDOFF_CORNER)

# FLAT DESIGN
# The slice's model is written over the partitions' own netlists and
# parasitics, so that it holds their real paths and clock trees rather than
# their models.
read_design $corner

quietly constraints {read_sdc [model_constraints $work/model_$corner.sdc]}

# MODEL
# Nothing may be timed before write_timing_model. After a query, as the port
# budgets make while the project's SDC is read, its clock-to-output arcs came
# out up to 30 ps above the netlist's own.
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
puts "model: $out/${level}_$corner.lib"
