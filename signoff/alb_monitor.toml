include = "signoff/alb_monitor.limits.toml"
design = "designs/alb_monitor.json"

[files]
synth = "build/flow/alb_monitor/results/asap7/alb_monitor/base/1_2_yosys.v"
odb = "build/flow/alb_monitor/results/asap7/alb_monitor/base/6_final.odb"
gds = "build/flow/alb_monitor/results/asap7/alb_monitor/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/alb_monitor.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alb_monitor.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/support/macro_views/fakeram_256x64.lib" }
model = ["model/macros/fakeram_256x64.v"]

# The lanes' memories, for the slice's bench that tests the monitor in place
[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.v"]

# PORT BUDGETS
# Shift first, so that it binds every port in that mode.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# South edge, over the slice's probe and queue-depth pins: the worst external
# delay in context, rounded up to 10 ps, plus 25 ps (doc/budgets.rst)
[[timing.port]]
name = ["prb_*", "qd_*"]
modes = ["func"]
input_ns = [0.0, 0.535]
output_ns = [0.0, 0.485]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan pins, which meet the slice's west scan pins through the top
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# North edge, facing the top's registers in the band
[[timing.port]]
name = ["mtr_*", "cfg_*", "rst_n", "scan_en", "clk"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after floorplan and stitches the chains after global placement"

# POWER
# The SRAMs' power is the specification's: 4 mW single-port, 5 mW two-port.
# Their sign-off views are the kit's with the power figures removed
# (scripts/macro_power_views.py), so these figures stand alone.
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeram_256x64 = 4.0

# RUNS BEYOND THE TWELVE
# The wrap run drives the lanes alone and stays in the lane's own list. Here
# it counts for coverage and mutants.
[[extra_bench]]
top = "alb_slice_tb"
files = [
  "rtl/alb_clock_gate.v",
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
  "rtl/alb_top_reset.v",
  "rtl/alb_top_regbus.v",
  "rtl/alb_top_regs.v",
  "rtl/alb_top_decoder.v",
  "rtl/alb_top_broadcast.v",
  "rtl/alb_slice.v",
  "model/alb_model_pkg.sv",
  "tb/alb_slice_tb.sv",
]
plusargs = ["+test=wrap"]

# REGISTER-BUS END POINTS
# Partial accesses right after reset reach the end points only at their own
# ports, because the decoder always sends bytes 0 to 3 of a word in order.
[[extra_bench]]
top = "alb_regbus_tb"
files = [
  "rtl/alb_clock_gate.v",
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
  "rtl/alb_top_regs.v",
  "tb/alb_regbus_tb.sv",
]
plusargs = ["+test=regbus_reset +verilator+rand+reset+2 +verilator+seed+3 +seed=3", "+test=regbus_reset +seed=4"]
