source $::env(FLOW_LIB)/common.tcl

# ONE CORNER A SESSION
# With several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output, which would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set kit_files [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach file [concat $::env($kit_files) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}

# DESIGN AND CONSTRAINTS
# write_timing_model gave clock-to-output arcs 4 to 30 ps above the netlist's
# own once anything had been timed in its session (runs/handoff_01.rst), and
# the level's SDC times the design while it is read, for its port budgets. A
# session of its own therefore writes the SDC with the budgets as numbers, and
# this one reads that and times nothing before the model is written.
# TIMING_VIEWS keeps the driving cell off the clock port, which
# write_timing_model would otherwise count into every arc.
set source $::env(VIEW_SOURCE)
set out [file normalize [file dirname $::env(RESULTS_DIR)]/../../../$::env(VIEW_DIR)]
file mkdir $out
set name $::env(DESIGN_NAME)
set ::env(VIEW_SDC) $out/${name}_$corner.sdc
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
  $::env(FLOW_LIB)/views_sdc.tcl >@ stdout 2>@ stderr

read_db $::env(RESULTS_DIR)/$source
source $::env(LAYER_PARASITICS_FILE)
if {$source eq "6_final.odb"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
read_sdc $::env(VIEW_SDC)

# VIEWS
write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# MEAN FLOP CLOCK ARRIVAL
# The top balances each partition by its pin's arrival plus this figure, the
# mean clock arrival over the partition's registers from its clock pin. The
# midpoint of the view's early and late clock-tree paths, used up to
# slice_final_04, lies under that mean: 255.9 against 280.3 ps for the lane
# (lane_final_05) and 191.5 against 210.7 ps for the monitor
# (monitor_final_05), at the slow corner. The clock port is driven here as the
# level's SDC drives it outside the views, since the arrival depends on the
# pin's slew: with no driver the monitor read 184.0 ps. Before the tree the
# clock is ideal and the figure is 0.
source /opt/signoff/sdc.tcl
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set arrival [mean_clock_arrival clk]
set stream [open $out/${name}_$corner.clock w]
puts $stream "# Mean clock arrival over the registers of $name from its clk pin, in ps,"
puts $stream "# at the $corner corner, from $source (flow/lib/views.tcl)"
puts $stream [format "mean_flop_arrival %.1f" $arrival]
close $stream
puts [format "views: mean flop clock arrival %.1f ps" $arrival]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
puts "views: $out/${name}_$corner.lib"
