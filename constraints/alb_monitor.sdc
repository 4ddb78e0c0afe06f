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
set sram_cells [get_lib_cells */fakeram_256x64]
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

# PROBE AND QUEUE-DEPTH PORTS
# South edge, right over the slice's prb and qd pins.
set probe_inputs [get_ports {prb_req_ready prb_rsp_valid prb_rsp_dest* prb_rsp_path* prb_rsp_stamp* qd_*}]
set probe_outputs [get_ports {prb_req_valid prb_req_dest* prb_req_path* prb_req_stamp* prb_rsp_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $probe_inputs
set_load 10 $probe_outputs

# METRIC STREAM, REGISTER BUS, RESET AND SCAN
# North edge, facing the top's registers in the band. The scan chains reach
# the slice's west pins through the top.
set band_inputs [get_ports {mtr_ready cfg_req_* rst_n scan_en}]
set band_outputs [get_ports {mtr_valid mtr_dest* mtr_beat* mtr_data* cfg_rsp_*}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $band_inputs $scan_inputs]
set_load 10 [concat $band_outputs $scan_outputs]

# CLOCK PORT
# The flow writes the monitor's timing views with TIMING_VIEWS set, and then
# the clock port gets no driver. write_timing_model would add the driver's
# delay (about 25 ps) to every arc, and the top would read hold as better
# than it is.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# PORT BUDGETS
# Delays count from the mean clock arrival at the monitor's registers.
# The band ports face top registers a short way off. At SS a DFFHQNx1 and a
# BUFx4 into 10 fF take about 92 ps from the top's clock pin to the port, and
# the band wire and the skew between the top's tree and the monitor's mean
# arrival come on top. 350 ps (42% of the period) covers that with room, and
# leaves the monitor 458 ps less setup for its own side of each path.
# The scan pins meet the slice's west scan pins, whose budget is 450 ps,
# through about 75 um of top wire and two buffers (76 ps at SS at the slice's
# global route). With the band's 350 ps the slice missed scan_out[27] by
# 3.4 ps in slice_final_03, so the scan pins take 450 + 76 ps, rounded up to
# 550 ps, and leave the monitor 258 ps.
# The south ports meet the slice's probe and queue-depth pins, whose budget
# is 420 ps, through one top port buffer and its wire, and the inputs also
# through the top's hold buffers. Each group takes the worst external delay
# in context on the same path, rounded up to 10 ps, plus 25 ps, as the lane's
# do (doc/budgets.rst): 507.2 ps gives 535 ps for the inputs and 454.6 ps
# gives 485 ps for the outputs (slice_final_14).
set south_in_budget 535
set south_out_budget 485
set band_budget 350
set scan_budget 550
if {$mode eq "shift"} {
  set south_in_budget 4000
  set south_out_budget 4000
  set band_budget 4000
  set scan_budget 4000
}

# Minimum input delays, in every mode, were 0 ps up to monitor_final_09.
# scripts/min_input_budget.tcl read, at FF in functional mode on
# slice_final_11, how early flat timing brings each input against the
# monitor's mean arrival (doc/budgets.rst). prb_req_ready came at -15.1 ps and
# carried the worst flat hold path (+3.0 ps): the top cannot pad it before the
# pin, since the same pin starts a slow path to the prb_req_* registers. It
# takes -20 ps, so that the monitor pads its short path behind the pin. The
# other south inputs read -2.2 ps or later once the top's own hold buffers
# are counted, and keep 0 ps: at -20 ps for all of them the tree step took 489
# hold buffers against 409. The band inputs came at +23.6 ps or later
# (cfg_req_valid) and the scan inputs at +16.3 ps, but sign-off's sdc check
# holds every minimum input delay at 0 ps or less against the mean arrival,
# so they keep 0 ps (at +20 ps for the band, the monitor failed it).
set ready_min -20
set south_min 0
set band_min 0
set scan_min 0

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max $south_in_budget $probe_inputs
set_input_delay {*}$outside -min $south_min $probe_inputs
set_input_delay {*}$outside -min $ready_min [get_ports prb_req_ready]
set_output_delay {*}$outside -max $south_out_budget $probe_outputs
set_output_delay {*}$outside -min 0 $probe_outputs

set_input_delay {*}$outside -max $band_budget $band_inputs
set_input_delay {*}$outside -min $band_min $band_inputs
set_output_delay {*}$outside -max $band_budget $band_outputs
set_output_delay {*}$outside -min 0 $band_outputs

set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min $scan_min $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
