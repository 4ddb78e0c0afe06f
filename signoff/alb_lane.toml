include = "signoff/alb_lane.limits.toml"
design = "designs/alb_lane.json"

[files]
synth = "build/flow/alb_lane/results/asap7/alb_lane/base/1_2_yosys.v"
odb = "build/flow/alb_lane/results/asap7/alb_lane/base/6_final.odb"
gds = "build/flow/alb_lane/results/asap7/alb_lane/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/alb_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alb_lane.sdc"]

# MACROS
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

# The monitor's banks, for the slice's bench that tests the lane in place
[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

# PORT BUDGETS
# Shift first, so that it binds every port in that mode.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# North edge, under the slice's descriptor and path pins. Each budget is the
# worst external delay in context on the same path, rounded up to 10 ps,
# plus 25 ps (doc/budgets.rst).
[[timing.port]]
name = ["dsc_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["path_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# North edge, under the slice's scan pins
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.575]
output_ns = [0.0, 0.575]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# South edge, facing the top's registers in the band
[[timing.port]]
name = ["mtr_*", "cfg_*", "rst_n", "scan_en", "clk"]
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.415]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["dsc_hash[20]", "dsc_hash[21]", "dsc_hash[22]", "dsc_hash[23]", "dsc_hash[24]", "dsc_hash[25]", "dsc_hash[26]", "dsc_hash[27]", "dsc_hash[28]", "dsc_hash[29]", "dsc_hash[30]", "dsc_hash[31]"]
reason = "the set index and flow key take hash bits 19 to 0, and the upper bits carry nothing"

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
macro_mw.fakeregfile_128x64 = 5.0
macro_mw.fakeram7_64x256 = 4.0

# REGISTER-BUS END POINTS
# Partial accesses right after reset reach the end points only at their own
# ports, because the decoder always sends bytes 0 to 3 of a word in order.
[[extra_bench]]
top = "alb_regbus_tb"
files = [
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
  "rtl/alb_top_regs.v",
  "tb/alb_regbus_tb.sv",
]
plusargs = ["+test=regbus_reset +verilator+rand+reset+2 +verilator+seed+3 +seed=3", "+test=regbus_reset +seed=4"]
