# TIMING CORNERS
# Repair sees SS for setup and FF for hold. The SRAMs have a typical view
# only, which is read at both corners and derated by the SDC.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_LIB)/parasitics.tcl

# CLOCK TREE
# LVT buffers. The SRAMs' clock pins are kept off the tree builder and hung on
# the register tree afterwards. Timing repair waits for the committed SDC,
# which the hook reads again once the tree exists.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The tree builder's own arguments as the stock flow gives them, without its
# dummy loads. In sign-off's power of lane_final_07 its 366 dummy loads
# (clkload*) drew 0.76 mW of the lane's 4.78 mW of clock, and the monitor's
# 436 drew 0.58 mW; four lanes make the dummy loads about 3.6 mW of the
# slice. At the tree step on the committed placements, without them: the
# lane's clock 4.84 to 3.83 mW in the placement estimate at TT, 803 to 786
# hold buffers, setup skew 164.4 to 161.7 ps; the monitor 409 to 389 hold
# buffers (with its repair's cap below) (runs/power_recovery_01.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -dont_use_dummy_load
export PRE_CTS_TCL  = $(FLOW_LIB)/cts_start.tcl
export POST_CTS_TCL = $(FLOW_LIB)/cts_done.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC    = $(REPO_DIR)/constraints/$(DESIGN_NAME).sdc
# Hold inside a block reads a few ps worse in flat timing than alone
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0

# FINAL VT SWAP
# Setup wanted on extracted parasitics before the VT swap (flow/lib/eco_vt.tcl),
# 25 ps in the partitions against 10 at the slice: the partitions' sign-off
# setup may fall no more than 5 ps under lane +27.6 and monitor +28.6 ps.
# - monitor_final_11 read +21.8 ps at the clock gating check of a bank's
#   clock gate from u_replies.ready_q, through RVT AND3x1 and OR3x1 cells of
#   51 to 63 ps each: the gate hangs on the registers' tree about 100 ps ahead
#   of its registers, so its enable has that much less of the cycle. On its
#   routed database the swap took 14 cells to SLVT and sign-off setup to
#   +29.2 ps, hold unchanged at +8.7 ps.
# - The lane's routed ECO moves with any change before it: with the surplus
#   hold buffers taken out, the nets from u_metrics.slot_full to the metric
#   table's write data were routed again 21 ps slower and sign-off read
#   +12.7 ps. The swap took 16 cells to SLVT and the flow's setup to +31.7 ps.
# (runs/partition_recovery_01.rst)
export VT_ECO_MARGIN = 25

# ROUTING
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINISHING
export POST_FINAL_REPORT_TCL = $(FLOW_LIB)/final_done.tcl
