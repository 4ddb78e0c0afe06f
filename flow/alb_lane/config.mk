FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_NAME = alb_lane
include $(FLOW_DIR)/common.mk
include $(FLOW_DIR)/lib/partition.mk

MACRO_NAMES = fakeregfile_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Twice as tall as wide
export CORE_ASPECT_RATIO = 2
export PDN_TCL = $(FLOW_LIB)/pdn_block.tcl
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# Six chains on scan_in[5:0] and scan_out[5:0]
export SCAN_CHAIN_BITS = 0 1 2 3 4 5

# The clock port drives one buffer next to its pin (flow/lib/cts_done.tcl)
export CLOCK_PORT_NAME = clk
export CLOCK_PORT_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_PORT_STEP = 40

# SRAM CLOCK
# The metric table is written from the slots' registers, which sit behind
# clock gates. Its clock pin joins a leaf that clocks those gates, so it is
# clocked ahead of its writers. On a register leaf, as the nearest leaf was
# after the register-bus change, its 256 data inputs took most of the tree
# step's 2,067 hold buffers (runs/hold_classes_01.rst).
export SRAM_CLOCK_WITH_GATES = u_metrics.u_table.u_macro

# HOLD BUFFERS IN SURPLUS
# The routed ECO takes out hold buffers that routing left with 18 ps or more
# of hold slack beyond their own delay on the extracted parasitics
# (flow/lib/hold_recover.tcl): 15 ps of the level's HOLD_SLACK_MARGIN and 3 ps
# for the difference between extraction and the global-route estimate on
# which the ECO's hold repair then runs. Only buffers off the port paths go.
# The view still moves through the ECO's legalisation and routing: on
# lane_final_08's routed database, 21 buffers went and the fast view's hold
# arcs moved by -2.5 to +5.7 ps (runs/partition_recovery_01.rst).
export ECO_HOLD_RECOVER_MARGIN = 18
