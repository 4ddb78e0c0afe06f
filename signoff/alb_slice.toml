include = ["signoff/alb_slice.limits.toml", "signoff/alb_slice.sources.toml"]
design = "designs/alb_slice.json"

[files]
synth = "build/flow/alb_slice/results/asap7/alb_slice/base/1_2_yosys.v"
odb = "build/flow/alb_slice/results/asap7/alb_slice/base/6_final.odb"
gds = "build/flow/alb_slice/results/asap7/alb_slice/base/6_final.gds"

# The partitions' final views (make lane-views monitor-views). An early run
# can point these at the placed abstracts with -D.
[vars]
lane_views = "build/flow/alb_lane/views"
monitor_views = "build/flow/alb_monitor/views"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/alb_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alb_slice.sdc"]

# HARDENED PARTITIONS
[[macro]]
name = "alb_lane"
lef = "$lane_views/alb_lane.lef"
gds = "$lane_views/alb_lane.gds"
lib = { slow = "$lane_views/alb_lane_slow.lib", typical = "$lane_views/alb_lane_typical.lib", fast = "$lane_views/alb_lane_fast.lib" }
model = [
  "rtl/alb_code.v",
  "rtl/alb_clock_gate.v",
  "rtl/alb_regbus_slave.v",
  "rtl/alb_rf_128x64.v",
  "rtl/alb_sp_64x256.v",
  "rtl/alb_lane_ticks.v",
  "rtl/alb_lane_decision.v",
  "rtl/alb_lane_flowlet.v",
  "rtl/alb_lane_cost.v",
  "rtl/alb_lane_minimum.v",
  "rtl/alb_lane_rates.v",
  "rtl/alb_lane_metrics.v",
  "rtl/alb_lane_regs.v",
  "rtl/alb_lane.v",
]

[[macro]]
name = "alb_monitor"
lef = "$monitor_views/alb_monitor.lef"
gds = "$monitor_views/alb_monitor.gds"
lib = { slow = "$monitor_views/alb_monitor_slow.lib", typical = "$monitor_views/alb_monitor_typical.lib", fast = "$monitor_views/alb_monitor_fast.lib" }
model = [
  "rtl/alb_code.v",
  "rtl/alb_regbus_slave.v",
  "rtl/alb_sp_256x64.v",
  "rtl/alb_monitor_update.v",
  "rtl/alb_monitor_opqueue.v",
  "rtl/alb_monitor_judge.v",
  "rtl/alb_monitor_bank.v",
  "rtl/alb_monitor_lowest.v",
  "rtl/alb_monitor_prober.v",
  "rtl/alb_monitor_replies.v",
  "rtl/alb_monitor_queue_codes.v",
  "rtl/alb_monitor_stream.v",
  "rtl/alb_monitor_regs.v",
  "rtl/alb_monitor.v",
]

# MEMORIES INSIDE THE PARTITIONS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/support/macro_views/fakeregfile_128x64.lib" }
model = ["model/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "build/support/macro_views/fakeram7_64x256.lib" }
model = ["model/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/support/macro_views/fakeram_256x64.lib" }
model = ["model/macros/fakeram_256x64.v"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_in_data[37]", "cfg_in_data[38]", "cfg_in_data[39]", "cfg_in_data[48]", "cfg_in_data[49]", "cfg_in_data[50]", "cfg_in_data[51]"]
reason = "these bits belong to no field of the request header, and a data beat carries its word in bits 31 to 0"

# SCAN
[[allow]]
what = "constant_output"
names = ["cfg_out_data[37]", "cfg_out_data[38]", "cfg_out_data[39]", "cfg_out_data[48]", "cfg_out_data[49]", "cfg_out_data[50]", "cfg_out_data[51]", "cfg_out_data[58]", "cfg_out_data[59]", "cfg_out_data[60]", "cfg_out_data[61]", "cfg_out_data[62]"]
reason = "reserved bits of the response header, and opcode bits that are 0 in every response opcode, are zero in data beats too"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after floorplan and stitches the chains after global placement"

# POWER
[power]
mode = "func"
workload = "test=workload"

# RANDOM RUN AT MORE SEEDS
# Seeds 3 and 6 found the stream's round-robin fault that seed 7 missed.
[[extra_bench]]
top = "alb_slice_tb"
files = ["model/alb_model_pkg.sv", "tb/alb_slice_tb.sv"]
plusargs = ["+test=random +seed=3", "+test=random +seed=6"]

# RUNS BEYOND THE TWELVE
# The wrap run drives the lanes alone and stays in the lane's own list. Here
# it counts for coverage and mutants.
[[extra_bench]]
top = "alb_slice_tb"
files = ["model/alb_model_pkg.sv", "tb/alb_slice_tb.sv"]
plusargs = ["+test=wrap"]

# REGISTER-BUS END POINTS
# Partial accesses right after reset reach the end points only at their own
# ports, because the decoder always sends bytes 0 to 3 of a word in order.
[[extra_bench]]
top = "alb_regbus_tb"
files = ["tb/alb_regbus_tb.sv"]
plusargs = ["+test=regbus_reset +verilator+rand+reset+2 +verilator+seed+3 +seed=3", "+test=regbus_reset +seed=4"]
