FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_NAME = alb_slice
RTL_STOP = alb_lane alb_monitor
include $(FLOW_DIR)/common.mk

# PARTITIONS
# Views of the lane and the monitor: views for the final ones (LEVEL-views),
# which also bring their GDS, or PARTITION_VIEWS = abstract for the placed
# partitions (LEVEL-abstract) in an early trial. The fast corner is added once
# a fast view exists.
PARTITIONS = alb_lane alb_monitor
PARTITION_VIEWS ?= views
export ABSTRACT_DIR = $(REPO_DIR)/build/flow
view_files = $(foreach p,$(PARTITIONS),$(ABSTRACT_DIR)/$(p)/$(PARTITION_VIEWS)/$(p)$(1))
export ADDITIONAL_LEFS = $(call view_files,.lef)
export ADDITIONAL_LIBS = $(call view_files,_slow.lib)
# Each partition's mean flop clock arrival, which the top's tree balances on
PARTITION_CLOCK_FILES = $(call view_files,_slow.clock)
ifneq ($(wildcard $(call view_files,_fast.lib)),)
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call view_files,_fast.lib)
endif
ifeq ($(PARTITION_VIEWS),views)
export ADDITIONAL_GDS = $(call view_files,.gds)
endif
export LAYER_PARASITICS_FILE = $(FLOW_LIB)/parasitics.tcl

# FLOORPLAN
# Four lanes in a row 10 um apart under a north strip of standard-cell rows,
# the 10 um band under them, and the monitor centred over a south strip. The
# strips hold one buffer for each slice port that meets a partition pin.
#
# A strip has the rows that its buffers need plus the two rows that the macro
# halo (MACRO_ROWS_HALO_Y) removes next to a partition. A lane has 120 north
# ports whose partition pins span 55.4 um (0.48 um median pitch). 120 buffers
# of up to 0.378 um (BUFx4) are 45.4 um of cells, 82% of one row over that
# span, so two rows keep them under half full next to their pins. The monitor
# has 80 south ports over 141.2 um (1.06 um pitch), 30.2 um of cells, 21% of
# one row. Either strip also carries a VDD and VSS pair of M6 straps (0.672 um
# with their spacing) that joins its rows to the M7 mesh, which fits in three
# rows.
#
#   core width  = 4 x lane width + 3 x channel
#   core height = whole rows of 0.27 um in
#                 north strip (4 rows) + lane + channel + monitor + south strip (3 rows)
#
# Rows are counted down, so the band is at most one channel, less up to one
# row and the 0.048 um snap of the partitions.
export TOP_CHANNEL = 10
export ROW_HEIGHT = 0.27
export NORTH_STRIP_ROWS = 4
export SOUTH_STRIP_ROWS = 3
lef_size = $(shell awk '/^ *SIZE/ {print $$2, $$4; exit}' $(ABSTRACT_DIR)/$(1)/$(PARTITION_VIEWS)/$(1).lef 2>/dev/null)
LANE_SIZE    := $(call lef_size,alb_lane)
MONITOR_SIZE := $(call lef_size,alb_monitor)
CORE_WIDTH   := $(shell echo $(LANE_SIZE) | awk '{printf "%.3f", 4 * $$1 + 3 * $(TOP_CHANNEL)}')
CORE_HEIGHT  := $(shell echo $(LANE_SIZE) $(MONITOR_SIZE) | awk '{rows = int(($$2 + $(TOP_CHANNEL) + $$4) / $(ROW_HEIGHT)) + $(NORTH_STRIP_ROWS) + $(SOUTH_STRIP_ROWS); printf "%.3f", rows * $(ROW_HEIGHT)}')
plus = $(shell echo $(1) $(2) | awk '{printf "%.3f", $$1 + $$2}')
export CORE_UTILIZATION =
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(call plus,$(CORE_WIDTH),$(CORE_MARGIN)) \
  $(call plus,$(CORE_HEIGHT),$(CORE_MARGIN))
export DIE_AREA  = 0 0 $(call plus,$(CORE_WIDTH),$(call plus,$(CORE_MARGIN),$(CORE_MARGIN))) \
  $(call plus,$(CORE_HEIGHT),$(call plus,$(CORE_MARGIN),$(CORE_MARGIN)))

# Rows between the lanes would be 10 um wide and get no taps, so the x halo
# removes them.
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_LIB)/pdn_top.tcl
export POST_PDN_TCL = $(FLOW_DIR)/alb_slice/pdn_done.tcl
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# The partitions' reset registers are split again before the scan swap
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/alb_slice/floorplan_done.tcl

# Four chains on scan_in[33:30] and scan_out[33:30]
export SCAN_CHAIN_BITS = 30 31 32 33

# PLACEMENT
# Every port gets a buffer from buffer_ports. The north and south ones land in
# the strips, between the pin and the partition pin that it meets.
export DONT_BUFFER_PORTS = 0
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
# Output ports then get a stronger buffer of their own
# (flow/lib/output_buffers.tcl): the worst sign-off setup path of
# slice_final_12, +13.0 ps, ended in a BUFx2 that took 46.7 ps into the
# port's 10 fF.
export OUTPUT_PORT_BUFFER = BUFx4_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/alb_slice/global_place_done.tcl

# CLOCK TREE
# A trunk along the band and the partition branches are drawn by the hook, the
# tree builder makes the top's register tree, and the branches are balanced
# against the partitions' insertion delays before timing repair.
export TOP_CLOCK_BUFFER       = BUFx12f_ASAP7_75t_L
export TOP_CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Buffers every 25 um at most along the tree builder's branches: without a
# distance its last nets ran up to 75 um and slew reached 127.5 ps at SS
# (slice_final_03); trials at the tree stage of 40, 25, 20 and 15 um read 80,
# 79, 75 and 75 ps in the placement estimate, and 25 left the fewest pins over
# 60 ps. Stronger buffers in the list made the builder form larger clusters
# (128 ps). The hook then repairs every clock net to TOP_CLOCK_SLEW_TARGET ps
# in the placement estimate. At 50 ps there, slice_final_04's extracted slew
# reached 77.5 ps at SS on the 84 um wire from a hub to its side buffer (1.57
# times the estimate); 35 ps in the estimate allows for that ratio under the
# 60 ps limit.
export TOP_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 25 \
  -buf_list {$(CTS_BUF_LIST)}
export TOP_CLOCK_SLEW_TARGET = 35
# A clock buffer that is the only load of a net over the target is moved this
# fraction of the way to its driver, once, before a halfway buffer is tried
# (flow/lib/top_clock_done.tcl)
export TOP_CLOCK_LOAD_MOVE = 0.5
# Leaf groups of top registers more than this many ps before their mean get a
# delay buffer (flow/lib/top_clock_done.tcl)
export TOP_CLOCK_GROUP_EARLY = 18
# The partitions' registers are aimed this many ps from the top registers' mean
# in the placement estimate, and the sized last delay buffers bring each within
# about 3 ps of it. Aimed 10 ps early, which allowed for the 10.4 ps that
# routing added to the lanes' branches in slice_final_06, the trial with the
# sized buffers put the port registers from -11.5 to +26.7 ps of the mean of
# all flops at SS, the top's decoder registers at the late end. The lanes hold
# most flops, so aiming them 8 ps later moves that mean about 7 ps later and
# centres the window (runs/slice_clock_slew_01.rst). From slice_final_12 on,
# with the partitions' trees built without dummy loads, extraction put the
# lanes 10.9 ps later against the top registers' mean than this step's
# estimate (scripts/clock_estimate.tcl), so the descriptor inputs lost hold
# after routing and the routed ECO mended 237 endpoints there. Aimed 12 ps
# early, the lanes land 2 to 7 ps before the top's mean on the final layout
# and the top took 854 hold buffers against 1,044 (-8 ps: 892, with an input
# hold path at +1.0 ps at sign-off; runs/slice_recovery_01.rst). The top's
# latest port registers then stand +29.0 ps from the mean of all flops at SS,
# against the clock check's 30 ps.
export TOP_CLOCK_BALANCE_AIM = -12
# Hold and setup uncertainty added in the flow at each partition's clock pin,
# in ps: how much worse flat timing reads hold at FF and setup at SS at the
# partition's input pins than the slice's view of them
# (scripts/view_hold_offset.tcl, flow/lib/top_clock_done.tcl). Each figure is
# the largest over the pins whose flat slack lies within 50 ps (hold) or
# 100 ps (setup) of the limit. Hold, on slice_final_09: lane 13.9 ps, monitor
# 12.7 ps (its mtr_ready, 16.9 ps, has 89 ps of flat hold slack). Setup, on
# slice_final_10: lane 17.3 ps (scan_in), monitor 22.3 ps (prb_req_ready).
# The lanes' hold offset fell from 14 to 12 ps with lane_final_08's views,
# which read the descriptor pins 10.8 to 11.6 ps better than flat timing on
# average and 12.4 ps at most (slice_final_12, runs/slice_recovery_01.rst).
# The lane whose routed ECO takes out its surplus hold buffers has views that
# read them 15.2 to 15.9 ps better on average and 16.5 ps at most, and the
# monitor's probe inputs 15.7 ps at most (slice_trial_18, where flat hold
# fell to +4.2 ps at a lane's descriptor input with 12 and 13 ps here); with
# 16 ps for both, flat hold was +7.6 ps (slice_trial_19,
# runs/partition_recovery_01.rst).
export TOP_PARTITION_HOLD_OFFSET = alb_lane 16 alb_monitor 16
export TOP_PARTITION_SETUP_OFFSET = alb_lane 18 alb_monitor 23
export PRE_CTS_TCL  = $(FLOW_LIB)/top_clock.tcl
export POST_CTS_TCL = $(FLOW_LIB)/top_clock_done.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC    = $(REPO_DIR)/constraints/$(DESIGN_NAME).sdc
# The tree step and global route repair hold to 12 ps in their estimates, and
# the routed ECO mends every endpoint that the extracted parasitics read under
# 10 ps (flow/lib/eco_timing.tcl). The top repaired to 20 ps up to
# slice_final_09, a margin set when sign-off read hold at the lanes' inputs
# 5 ps worse than the flow (slice_final_02); that difference is now the
# partitions' hold offset above. On the placement of slice_final_09 the tree
# step took 1,961 hold buffers at 20 ps and 814 at 12 ps with the offsets
# (runs/hold_recovery_01.rst).
export HOLD_SLACK_MARGIN  = 12
export ECO_HOLD_TARGET = 10
# The routed ECO's slew and setup repairs leave the hold buffers alone: the
# slice's input ports share hold buffers between short and long paths
# (flow/lib/eco_timing.tcl)
export ECO_KEEP_HOLD_BUFFERS = 1
export SETUP_SLACK_MARGIN = 0

# ROUTING
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINISHING
# The platform gives M8 and M9 no resistance, which stops the drop analysis of
# the final report.
export PRE_FINAL_REPORT_TCL  = $(FLOW_LIB)/top_final.tcl
ifneq ($(CORNERS),)
export POST_FINAL_REPORT_TCL = $(FLOW_LIB)/final_done.tcl
endif
