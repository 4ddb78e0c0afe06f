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
# The partitions' SRAMs are timed inside their own views, so the top has no
# instance with a typical view only.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SCAN ENABLE
# Functional mode holds scan_en at 0. In shift mode it is free, so its own
# switching between shift and capture is timed at the 10 ns shift period.
# scan_en is buffered, not registered, so that the constant on the pin reaches
# every scan flop and clock gate.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# The flow runs at the functional period with scan_en free, so that shift
# paths get hold repair. scan_en never switches in functional operation, and
# its setup across the die is judged in sign-off's shift mode at 10 ns, so the
# flow does not time its setup at 833 ps.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}

# DESCRIPTOR AND PATH PORTS
# North edge. These go straight to the lanes, which register them at their pins.
set descriptor_inputs [get_ports dsc*]
set path_outputs [get_ports path*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $descriptor_inputs
set_load 4 $path_outputs

# PROBE AND QUEUE-DEPTH PORTS
# South edge. These go straight to the monitor, which registers them at its pins.
set probe_inputs [get_ports {prb_req_ready prb_rsp_valid prb_rsp_dest* prb_rsp_path* prb_rsp_stamp* qd_*}]
set probe_outputs [get_ports {prb_req_valid prb_req_dest* prb_req_path* prb_req_stamp* prb_rsp_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $probe_inputs
set_load 10 $probe_outputs

# CONFIGURATION PORTS
# West edge, registered in the top.
set config_inputs [get_ports {cfg_in_valid cfg_in_data* cfg_in_last cfg_out_ready}]
set config_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data* cfg_out_last}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $config_inputs
set_load 10 $config_outputs

# RESET AND SCAN
# Reset is registered in the top, and scan enable is only buffered. The
# lanes' chains end on the north edge above each lane, the monitor's and the
# top's on the west edge.
set test_inputs [get_ports {rst_n scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $test_inputs
set_load 10 $test_outputs

# CLOCK PORT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

# PORT BUDGETS
# Delays count from the mean clock arrival at the top's registers.
set north_budget 300
set south_budget 420
set west_budget 450
if {$mode eq "shift"} {
  set north_budget 4000
  set south_budget 4000
  set west_budget 4000
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max $north_budget $descriptor_inputs
set_input_delay {*}$outside -min 0 $descriptor_inputs
set_output_delay {*}$outside -max $north_budget $path_outputs
set_output_delay {*}$outside -min 0 $path_outputs

set_input_delay {*}$outside -max $south_budget $probe_inputs
set_input_delay {*}$outside -min 0 $probe_inputs
set_output_delay {*}$outside -max $south_budget $probe_outputs
set_output_delay {*}$outside -min 0 $probe_outputs

set_input_delay {*}$outside -max $west_budget $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max $west_budget $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

set_input_delay {*}$outside -max $west_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $west_budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
