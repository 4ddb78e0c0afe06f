# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow names none and gets the
# functional clock with scan_en left free, so that shift paths are repaired too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
set clk_period 833
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays get 10% each way.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# SCAN ENABLE
# Functional mode holds scan_en at 0. In shift mode it is free, so its own
# switching between shift and capture is timed at the 10 ns shift period.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# The flow runs at the functional period with scan_en free, so that shift
# paths get hold repair. scan_en never switches in functional operation, and
# its setup is judged in sign-off's shift mode at 10 ns, so the flow does not
# time its setup at 833 ps, as at the slice. The timing views keep the check,
# so that the slice's shift mode still sees scan_en setup into this level.
if {$mode eq "flow" && ![info exists ::env(TIMING_VIEWS)]} {
  set_false_path -setup -from [get_ports scan_en]
}

# DESCRIPTOR AND PATH PORTS
# North edge, right under the slice's dsc and path pins.
set descriptor_inputs [get_ports dsc_*]
set path_outputs [get_ports path_*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $descriptor_inputs
set_load 4 $path_outputs

# SCAN CHAINS
# North edge, right under the slice's scan pins.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs
set_load 10 $scan_outputs

# METRIC PORT, REGISTER BUS, RESET AND SCAN ENABLE
# South edge, facing the top's registers in the band.
set band_inputs [get_ports {mtr_valid mtr_dest* mtr_beat* mtr_data* cfg_req_* rst_n scan_en}]
set band_outputs [get_ports {mtr_ready cfg_rsp_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $band_inputs
set_load 10 $band_outputs

# CLOCK PORT
# The flow writes the lane's timing views with TIMING_VIEWS set, and then the
# clock port gets no driver. write_timing_model would add the driver's delay
# (about 25 ps) to every arc, and the top would read hold as better than it is.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# PORT BUDGETS
# Delays count from the mean clock arrival at the lane's registers.
# Each group's budget is the worst external delay in context, on the same
# path, rounded up to 10 ps, plus 25 ps (doc/budgets.rst, Lane budgets from
# flat timing): descriptor inputs 425 ps, path outputs 360 ps, scan inputs
# 575 ps, scan outputs 510 ps, band inputs 465 ps and band outputs 415 ps.
# The groups that meet a slice pin get the top's port and hold buffers and
# the clock skew between the top's reference and the lane's mean arrival
# on top of the slice's own budget.
set dsc_budget 425
set path_budget 360
set scan_in_budget 575
set scan_out_budget 510
set band_in_budget 465
set band_out_budget 415
if {$mode eq "shift"} {
  set dsc_budget 4000
  set path_budget 4000
  set scan_in_budget 4000
  set scan_out_budget 4000
  set band_in_budget 4000
  set band_out_budget 4000
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max $dsc_budget $descriptor_inputs
set_input_delay {*}$outside -min 0 $descriptor_inputs
set_output_delay {*}$outside -max $path_budget $path_outputs
set_output_delay {*}$outside -min 0 $path_outputs

set_input_delay {*}$outside -max $scan_in_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_out_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

set_input_delay {*}$outside -max $band_in_budget $band_inputs
set_input_delay {*}$outside -min 0 $band_inputs
set_output_delay {*}$outside -max $band_out_budget $band_outputs
set_output_delay {*}$outside -min 0 $band_outputs
